// kse_config against the request rule of bank_requests.sv, for each of the four banks, with every input free
module config_requests (
  input logic clk,
  input logic rst_n,
  input logic pin_rst_n,
  input logic request,
  input logic [11:0] request_addr,
  input logic [31:0] request_wdata,
  input logic request_write,
  input logic [5:0] tags_in_use,
  input logic [3:0] cfg_done,
  input logic [255:0] cfg_rdata
);

  logic [3:0] cfg_valid;
  logic [1:0] cfg_op;
  logic [10:0] cfg_addr;

  kse_config u_config (
    .clk (clk), .rst_n (rst_n), .pin_rst_n (pin_rst_n), .request (request), .request_addr (request_addr),
    .request_wdata (request_wdata), .request_write (request_write), .acknowledge (), .response_rdata (),
    .response_error (), .tags_in_use (tags_in_use), .run (), .intake_run (), .position_p1 (), .position_p2 (),
    .cfg_valid (cfg_valid), .cfg_op (cfg_op), .cfg_addr (cfg_addr), .cfg_wdata (), .cfg_done (cfg_done),
    .cfg_rdata (cfg_rdata)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    bank_requests #(.CHECK (1'b1)) u_rule (
      .clk (clk), .rst_n (rst_n), .cfg_valid (cfg_valid[bank]), .cfg_op (cfg_op), .cfg_addr (cfg_addr),
      .cfg_done (cfg_done[bank]), .outstanding ()
    );
  end

endmodule
