// Counter memory, one fakeregfile_128x64 macro with both ports on clk
module kse_counter_ram
  import kse_pkg::*;
(
  input  logic                          clk,
  input  logic                          read_enable,
  input  logic [COUNTER_ADDR_WIDTH-1:0] read_address,
  output logic [BEAT_WIDTH-1:0]         read_data,
  input  logic                          write_enable,
  input  logic [COUNTER_ADDR_WIDTH-1:0] write_address,
  input  logic [BEAT_WIDTH-1:0]         write_data,
  input  logic [BEAT_WIDTH-1:0]         write_mask
);

  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
