// Bucket table memory, one fakeram_256x64 macro
module kse_bucket_ram
  import kse_pkg::*;
(
  input  logic                         clk,
  input  logic                         enable,
  input  logic                         write_enable,
  input  logic [BUCKET_ADDR_WIDTH-1:0] address,
  input  logic [BEAT_WIDTH-1:0]        write_data,
  output logic [BEAT_WIDTH-1:0]        read_data
);

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
