// APB side, configuration registers and both reset synchronizers, connected as in kse_top
module kse_apb_crossing
  import kse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pclk,
  input  logic presetn,

  input  logic apb_psel,
  input  logic apb_penable,
  input  logic apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic apb_pready,
  output logic apb_pslverr,

  output logic run,
  output logic [POSITION_WIDTH-1:0] position_p1,
  output logic [BANKS*POSITION_WIDTH-1:0] position_p2
);

  logic core_rst_n;
  logic apb_rst_n;
  logic request;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic request_write;
  logic acknowledge;
  logic [31:0] response_rdata;
  logic response_error;

  // The partitions' copies of the core reset are left out
  kse_reset_sync u_core_reset_sync (
    .clk (clk),
    .rst_n (rst_n),
    .test_mode (1'b0),
    .sync_rst_n (core_rst_n)
  );

  kse_reset_sync u_apb_reset_sync (
    .clk (pclk),
    .rst_n (presetn),
    .test_mode (1'b0),
    .sync_rst_n (apb_rst_n)
  );

  kse_apb u_apb (
    .pclk (pclk),
    .apb_rst_n (apb_rst_n),
    .apb_pin_rst_n (presetn),
    .core_pin_rst_n (rst_n),
    .apb_psel (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr (apb_pslverr),
    .request (request),
    .request_addr (request_addr),
    .request_wdata (request_wdata),
    .request_write (request_write),
    .acknowledge (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .core_rst_n (core_rst_n)
  );

  // An idle engine with no bank answering, which the register accesses of the test never wait for
  kse_config u_config (
    .clk (clk),
    .rst_n (core_rst_n),
    .pin_rst_n (rst_n),
    .request (request),
    .request_addr (request_addr),
    .request_wdata (request_wdata),
    .request_write (request_write),
    .acknowledge (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error),
    .tags_in_use ('0),
    .run (run),
    .intake_run (),
    .position_p1 (position_p1),
    .position_p2 (position_p2),
    .cfg_valid (),
    .cfg_op (),
    .cfg_addr (),
    .cfg_wdata (),
    .cfg_done ('0),
    .cfg_rdata ('0)
  );

endmodule
