// Memory BIST controller.
//
// A start request first drains the core. Lookups are already stopped, the
// operation in flight runs to its end, and we give pipe_empty a few cycles to
// catch up with the last popped lookup. bist_start then stays high while the
// engines run, and each level shifts in its six serial fail bits from the
// cycle its bist_done first reads high. The run ends once every engine is done
// and every level has delivered its bits.
module mrl_ctrl_bist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        op_in_flight,
  input  logic        pipe_empty,
  input  logic [4:0]  bist_done,
  input  logic [7:0]  spine_bist_fail,
  input  logic [4:1]  level_bist_fail,
  input  logic [4:1]  level_bist_status,
  output logic        begin_run,
  output logic        busy_q,
  output logic        bist_start,
  output logic        done_q,
  output logic        fail_q,
  output logic [31:0] result
);

  localparam int LEVELS = 4;
  localparam int LEVEL_SRAMS = 6;

  // pipe_empty is a register of the datapath and lags the last pop, so we
  // look at it only after this many cycles without pops
  localparam logic [1:0] SETTLE = 2'd3;

  // Level status shifters
  logic [LEVELS-1:0] level_collected;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    logic [2:0]             count_q;
    logic [LEVEL_SRAMS-1:0] bits_q;

    assign level_collected[level] = count_q == 3'(LEVEL_SRAMS);
    assign result[8 + LEVEL_SRAMS * level +: LEVEL_SRAMS] = bits_q;

    always_ff @(posedge clk) begin
      if (!rst_n || begin_run) begin
        count_q <= 3'd0;
        bits_q <= '0;
      end else if (bist_start && bist_done[level + 1] && !level_collected[level]) begin
        count_q <= count_q + 3'd1;
        bits_q <= {level_bist_status[level + 1], bits_q[LEVEL_SRAMS-1:1]};
      end
    end
  end

  // Run sequence
  logic       draining_q;
  logic [1:0] settle_q;
  logic       launch;
  logic       finish;
  logic [7:0] spine_bits_q;

  assign result[7:0] = spine_bits_q;

  assign begin_run = request && !busy_q;
  assign launch = draining_q && settle_q == 2'd0 && !op_in_flight && pipe_empty;
  assign finish = bist_start && &bist_done && &level_collected;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      draining_q <= 1'b0;
      settle_q <= 2'd0;
      bist_start <= 1'b0;
      done_q <= 1'b0;
      fail_q <= 1'b0;
      spine_bits_q <= 8'h00;
    end else if (begin_run) begin
      busy_q <= 1'b1;
      draining_q <= 1'b1;
      settle_q <= SETTLE;
      done_q <= 1'b0;
      fail_q <= 1'b0;
      spine_bits_q <= 8'h00;
    end else begin
      if (settle_q != 2'd0) begin
        settle_q <= settle_q - 2'd1;
      end
      if (launch) begin
        draining_q <= 1'b0;
        bist_start <= 1'b1;
      end
      if (bist_start && bist_done[0]) begin
        spine_bits_q <= spine_bist_fail;
      end
      if (finish) begin
        busy_q <= 1'b0;
        bist_start <= 1'b0;
        done_q <= 1'b1;
        fail_q <= |spine_bist_fail || |result[31:8] || |level_bist_fail;
      end
    end
  end

endmodule
