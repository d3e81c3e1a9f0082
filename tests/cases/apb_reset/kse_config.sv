// Bad case of check-apb-reset: a core reset clears the held response
// Configuration registers, core side of the APB crossing
//
// The core takes a held APB access when its synchronized request is high, but only after it has seen the request
// low since its own reset ended, so that no access is repeated or invented after a reset of either domain. The
// response is held with an acknowledge level, which falls after the request does. Table writes and reads go to one
// bank and are acknowledged when that bank is done. A clear goes to all four banks, ends its access at once and
// keeps busy set until each bank has finished.
module kse_config
  import kse_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic pin_rst_n,

  // Crossing
  input  logic request,
  input  logic [11:0] request_addr,
  input  logic [31:0] request_wdata,
  input  logic request_write,
  output logic acknowledge,
  output logic [31:0] response_rdata,
  output logic response_error,

  // Engine
  input  logic [$clog2(TAGS+1)-1:0] tags_in_use,
  output logic run,
  output logic intake_run,
  output logic [POSITION_WIDTH-1:0] position_p1,
  output logic [BANKS*POSITION_WIDTH-1:0] position_p2,

  // Bank tables
  output logic [BANKS-1:0] cfg_valid,
  output logic [1:0] cfg_op,
  output logic [CFG_ADDR_WIDTH-1:0] cfg_addr,
  output logic [BEAT_WIDTH-1:0] cfg_wdata,
  input  logic [BANKS-1:0] cfg_done,
  input  logic [BANKS*BEAT_WIDTH-1:0] cfg_rdata
);

  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_POSITION = 12'h008;
  localparam logic [11:0] ADDRESS_TABLE_DATA_LO = 12'h010;
  localparam logic [11:0] ADDRESS_TABLE_DATA_HI = 12'h014;
  localparam logic [11:0] ADDRESS_TABLE_CMD = 12'h018;

  localparam logic [1:0] OP_NONE = 2'd0;

  logic request_seen;
  logic armed;
  logic act;

  logic busy;
  logic idle;
  logic config_allowed;
  logic table_active;
  logic table_read;
  logic [1:0] table_bank;
  logic [BANKS-1:0] clear_pending;
  logic [BANKS-1:0] done_seen;
  logic [31:0] data_low;
  logic [31:0] data_high;

  logic [31:0] status;
  logic [31:0] position;
  logic position_conflict;
  logic [1:0] command_op;
  logic [1:0] command_bank;
  logic [31:0] read_value;
  logic refuse;
  logic write_ctrl;
  logic write_position;
  logic write_low;
  logic write_high;
  logic issue_table;
  logic issue_clear;

  // Request synchronizer
  kse_sync u_request_sync (
    .clk (clk),
    .rst_n (pin_rst_n),
    .d (request),
    .q (request_seen)
  );

  assign act = request_seen & armed & ~table_active;

  // Engine state
  assign busy = table_active | (clear_pending != '0);
  assign idle = ~run & (tags_in_use == '0);
  assign config_allowed = idle & ~busy;

  assign status = {18'd0, tags_in_use, 6'd0, busy, idle};
  assign position = {8'd0, position_p2, 4'd0, position_p1};

  // Decode
  always_comb begin
    position_conflict = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      if (request_wdata[8 + 4*bank +: POSITION_WIDTH] == request_wdata[POSITION_WIDTH-1:0])
        position_conflict = 1'b1;
    end
  end

  assign command_op = request_wdata[17:16];
  assign command_bank = request_wdata[12:11];

  always_comb begin
    read_value = '0;
    refuse = 1'b0;
    write_ctrl = 1'b0;
    write_position = 1'b0;
    write_low = 1'b0;
    write_high = 1'b0;
    issue_table = 1'b0;
    case (request_addr)
      ADDRESS_CTRL: begin
        read_value = {31'd0, run};
        if (request_write && request_wdata[0] && busy)
          refuse = 1'b1;
        else
          write_ctrl = request_write;
      end
      ADDRESS_STATUS: begin
        read_value = status;
      end
      ADDRESS_POSITION: begin
        read_value = position;
        if (request_write && (!config_allowed || position_conflict))
          refuse = 1'b1;
        else
          write_position = request_write;
      end
      ADDRESS_TABLE_DATA_LO: begin
        read_value = data_low;
        write_low = request_write;
      end
      ADDRESS_TABLE_DATA_HI: begin
        read_value = data_high;
        write_high = request_write;
      end
      ADDRESS_TABLE_CMD: begin
        if (request_write && (!config_allowed || command_op == OP_NONE))
          refuse = 1'b1;
        else
          issue_table = request_write;
      end
      default: begin
        refuse = 1'b1;
      end
    endcase
  end

  assign issue_clear = issue_table & (command_op == CFG_OP_CLEAR);

  // Handshake and registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      acknowledge <= 1'b0;
      response_rdata <= '0;
      response_error <= 1'b0;
      run <= 1'b0;
      intake_run <= 1'b0;
      position_p1 <= '0;
      position_p2 <= {BANKS{POSITION_WIDTH'(1)}};
      data_low <= '0;
      data_high <= '0;
      table_active <= 1'b0;
      table_read <= 1'b0;
      table_bank <= '0;
      clear_pending <= '0;
      done_seen <= '0;
      cfg_valid <= '0;
      cfg_op <= '0;
      cfg_addr <= '0;
    end else begin
      done_seen <= cfg_done;
      cfg_valid <= '0;

      if (!request_seen) begin
        armed <= 1'b1;
        acknowledge <= 1'b0;
      end

      if (act) begin
        armed <= 1'b0;
        acknowledge <= ~issue_table | issue_clear;
        response_rdata <= request_write ? '0 : read_value;
        response_error <= refuse;
      end

      // The intake keeps a copy of run beside the stream pins, since run steers its ready in the same cycle
      if (act && write_ctrl) begin
        run <= request_wdata[0];
        intake_run <= request_wdata[0];
      end

      if (act && write_position) begin
        position_p1 <= request_wdata[POSITION_WIDTH-1:0];
        position_p2 <= request_wdata[8 +: BANKS*POSITION_WIDTH];
      end

      // Read data is taken a cycle after the bank's done, from the bank's held word, because done comes from
      // across the die and would otherwise steer all 64 data registers in its own cycle.
      if (act && write_low)
        data_low <= request_wdata;
      else if (table_active && table_read && done_seen[table_bank])
        data_low <= cfg_rdata[table_bank*BEAT_WIDTH +: 32];

      if (act && write_high)
        data_high <= request_wdata;
      else if (table_active && table_read && done_seen[table_bank])
        data_high <= cfg_rdata[table_bank*BEAT_WIDTH + 32 +: 32];

      // Table commands
      if (act && issue_table) begin
        cfg_op <= command_op;
        cfg_addr <= request_wdata[CFG_ADDR_WIDTH-1:0];
        if (issue_clear) begin
          cfg_valid <= '1;
        end else begin
          cfg_valid <= BANKS'(1) << command_bank;
          table_active <= 1'b1;
          table_read <= command_op == CFG_OP_READ;
          table_bank <= command_bank;
        end
      end

      // A request that fell during the command was ended by an APB reset and gets no acknowledge
      if (table_active && done_seen[table_bank]) begin
        table_active <= 1'b0;
        acknowledge <= ~armed & request_seen;
      end

      if (act && issue_clear)
        clear_pending <= '1;
      else
        clear_pending <= clear_pending & ~done_seen;
    end
  end

  assign cfg_wdata = {data_high, data_low};

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) cfg_valid != '0 |-> busy);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) done_seen != '0 |-> busy);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) intake_run == run);

endmodule
