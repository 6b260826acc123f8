`timescale 1ns/1ps

// Four-state reset bench: no control output of mrl_top, or of one mrl_level with PARTITION set, is unknown after reset
module mrl_reset_x_tb #(
  parameter bit PARTITION = 1'b0
);

  localparam real CORE_PERIOD_NS = 0.8;
  // Slightly off 4 ns, so the ring edges drift through the core cycle
  localparam real RING_PERIOD_NS = 4.003;
  localparam real RING_OFFSET_NS = 1.13;
  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_RING_CYCLES = 300;
  localparam int SETTLE_CORE_CYCLES = 400;
  localparam int CYCLE_LIMIT = 60000;
  localparam int MESSAGE_LIMIT = 8;

  localparam int PHASES = 4;
  localparam int PHASE_POWER_UP = 0;
  localparam int PHASE_TRAFFIC = 1;
  localparam int PHASE_RING_RESET = 2;
  localparam int PHASE_CORE_RESET = 3;
  localparam int MAX_OUTPUTS = 16;

  // Clocks and reset pins
  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  initial begin
    clk = 1'b0;
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_OFFSET_NS);
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // Bad input for the check: +skip_reset=core, ring or both keeps that pin high
  string skip_reset;
  bit    skip_core;
  bit    skip_ring;

  // Reset sequencing. Each pin is held low for RESET_CYCLES rising edges,
  // the interface's minimum, and rises at a falling edge. The sequencer
  // changes its state with nonblocking assignments, so the inputs driven at
  // the same falling edge see the old state. A skipped reset counts the same
  // cycles with its pin high, so its checks start where a good run's do.
  bit core_reset_request;
  int core_reset_left;
  bit core_released;
  bit ring_reset_request;
  int ring_reset_left;
  bit ring_released;

  // Cycle counts and run state
  longint core_cycle;
  longint ring_cycle;
  longint core_release_cycle;
  longint ring_release_cycle;
  bit     core_checking;
  bit     ring_checking;
  int     phase;
  bit     phase_used[PHASES];
  string  phase_name[PHASES];
  bit     failed;
  int     messages;

  always @(posedge clk) begin
    core_cycle++;
    if (core_cycle > CYCLE_LIMIT) begin
      $fatal(1, "RESET-X FAIL: the run did not end within %0d core cycles", CYCLE_LIMIT);
    end
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
  end

  always @(negedge clk) begin
    if (core_reset_request) begin
      rst_n <= skip_core;
      core_reset_left <= RESET_CYCLES;
      core_reset_request <= 1'b0;
      core_released <= 1'b0;
    end else if (core_reset_left == 1) begin
      rst_n <= 1'b1;
      core_reset_left <= 0;
      core_released <= 1'b1;
      core_release_cycle <= core_cycle;
      core_checking <= 1'b1;
    end else if (core_reset_left > 1) begin
      core_reset_left <= core_reset_left - 1;
    end
  end

  always @(negedge ring_clk) begin
    if (ring_reset_request) begin
      ring_rst_n <= skip_ring;
      ring_reset_left <= RESET_CYCLES;
      ring_reset_request <= 1'b0;
      ring_released <= 1'b0;
    end else if (ring_reset_left == 1) begin
      ring_rst_n <= 1'b1;
      ring_reset_left <= 0;
      ring_released <= 1'b1;
      ring_release_cycle <= ring_cycle;
      ring_checking <= 1'b1;
    end else if (ring_reset_left > 1) begin
      ring_reset_left <= ring_reset_left - 1;
    end
  end

  // Value of rst_n from this falling edge on, for inputs driven at the same
  // edge, which the sequencer above changes only after them
  function automatic logic core_pin_next();
    if (core_reset_request) begin
      return skip_core;
    end
    if (core_reset_left == 1) begin
      return 1'b1;
    end
    return rst_n;
  endfunction

  task automatic core_reset();
    @(posedge clk);
    core_reset_request = 1'b1;
    @(posedge clk);
    while (!core_released) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic wait_ring(int cycles);
    repeat (cycles) @(posedge ring_clk);
  endtask

  // Output bookkeeping. A control output counts every sampled cycle. A data
  // output counts the cycles in which its valid is high, and must be known
  // then; its unknown cycles with valid low are only reported.
  int     outputs;
  string  output_name[MAX_OUTPUTS];
  string  output_clock[MAX_OUTPUTS];
  string  output_valid[MAX_OUTPUTS];
  longint checked[MAX_OUTPUTS][PHASES];
  longint unknown[MAX_OUTPUTS][PHASES];
  longint idle_unknown[MAX_OUTPUTS];

  function automatic int add_output(string name, string clock_name, string valid_name);
    output_name[outputs] = name;
    output_clock[outputs] = clock_name;
    output_valid[outputs] = valid_name;
    outputs++;
    return outputs - 1;
  endfunction

  function automatic void report_unknown(int id, string what);
    longint cycles_after;
    cycles_after = output_clock[id] == "ring_clk" ? ring_cycle - ring_release_cycle : core_cycle - core_release_cycle;
    if (messages < MESSAGE_LIMIT) begin
      $error("%s is unknown%s at %s cycle %0d (%0d cycles after the last %s reset window)",
             output_name[id], what, output_clock[id],
             output_clock[id] == "ring_clk" ? ring_cycle : core_cycle, cycles_after,
             output_clock[id] == "ring_clk" ? "ring" : "core");
    end
    messages++;
    failed = 1'b1;
  endfunction

  function automatic void check_control(int id, bit is_unknown);
    checked[id][phase]++;
    if (is_unknown) begin
      unknown[id][phase]++;
      report_unknown(id, "");
    end
  endfunction

  function automatic void check_data(int id, logic valid, bit is_unknown);
    if (valid === 1'b1) begin
      checked[id][phase]++;
      if (is_unknown) begin
        unknown[id][phase]++;
        report_unknown(id, {" with ", output_valid[id]});
      end
    end else if (is_unknown) begin
      idle_unknown[id]++;
    end
  endfunction

  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width) begin
      padded = {padded, " "};
    end
    return padded;
  endfunction

  // Cycles checked per output and phase, then the data outputs
  function automatic void print_table();
    string  line;
    longint total;
    longint total_unknown;
    $display("");
    line = {pad("control output", 27), pad("clock", 10)};
    for (int p = 0; p < PHASES; p++) begin
      if (phase_used[p]) begin
        line = {line, $sformatf("%14s", phase_name[p])};
      end
    end
    $display("%s%10s", line, "unknown");
    for (int id = 0; id < outputs; id++) begin
      if (output_valid[id] == "") begin
        line = {pad(output_name[id], 27), pad(output_clock[id], 10)};
        total_unknown = 0;
        for (int p = 0; p < PHASES; p++) begin
          total_unknown += unknown[id][p];
          if (phase_used[p]) begin
            line = {line, $sformatf("%14d", checked[id][p])};
          end
        end
        $display("%s%10d", line, total_unknown);
      end
    end
    $display("");
    $display("%s%s%10s %12s %14s", pad("data output", 27), pad("checked while", 23), "cycles", "unknown",
             "unknown idle");
    for (int id = 0; id < outputs; id++) begin
      if (output_valid[id] != "") begin
        total = 0;
        total_unknown = 0;
        for (int p = 0; p < PHASES; p++) begin
          total += checked[id][p];
          total_unknown += unknown[id][p];
        end
        $display("%s%s%10d %12d %14d", pad(output_name[id], 27), pad(output_valid[id], 23), total,
                 total_unknown, idle_unknown[id]);
      end
    end
    $display("");
  endfunction

  task automatic enter_phase(int next);
    phase = next;
    phase_used[next] = 1'b1;
  endtask

  // Each phase ends on a verdict, so a later phase never runs on unknown state
  task automatic phase_verdict(string label);
    longint phase_unknown;
    phase_unknown = 0;
    for (int id = 0; id < outputs; id++) begin
      phase_unknown += unknown[id][phase];
    end
    if (phase_unknown > 0) begin
      print_table();
      $fatal(1, "RESET-X FAIL: %0d unknown output cycles after %s", phase_unknown, label);
    end
    $display("  %s: every control output known", label);
  endtask

  task automatic stop(string message);
    print_table();
    $fatal(1, "RESET-X FAIL: %s", message);
  endtask

  task automatic finish_run();
    print_table();
    if (failed) begin
      $fatal(1, "RESET-X FAIL: %0d unknown output cycles", messages);
    end
    $display("RESET-X PASS");
    $finish;
  endtask

  // Common start: options, counters and both reset pins low from time zero
  initial begin
    skip_reset = "";
    void'($value$plusargs("skip_reset=%s", skip_reset));
    skip_core = skip_reset == "core" || skip_reset == "both";
    skip_ring = skip_reset == "ring" || skip_reset == "both";
    if (skip_reset != "" && !skip_core && !skip_ring) begin
      $fatal(1, "RESET-X FAIL: +skip_reset=%s names no reset (core, ring or both)", skip_reset);
    end
    if (skip_reset != "") begin
      $display("  bad input: +skip_reset=%s, so that reset pin stays high", skip_reset);
    end

    outputs = 0;
    messages = 0;
    failed = 1'b0;
    phase_name[PHASE_POWER_UP] = "power-up";
    phase_name[PHASE_TRAFFIC] = "BIST, traffic";
    phase_name[PHASE_RING_RESET] = "ring reset";
    phase_name[PHASE_CORE_RESET] = "core reset";
    for (int p = 0; p < PHASES; p++) begin
      phase_used[p] = 1'b0;
    end
    enter_phase(PHASE_POWER_UP);
    core_cycle = 0;
    ring_cycle = 0;
    core_release_cycle = 0;
    ring_release_cycle = 0;
    core_checking = 1'b0;
    ring_checking = 1'b0;
    for (int id = 0; id < MAX_OUTPUTS; id++) begin
      idle_unknown[id] = 0;
      for (int p = 0; p < PHASES; p++) begin
        checked[id][p] = 0;
        unknown[id][p] = 0;
      end
    end

    rst_n = skip_core;
    ring_rst_n = skip_ring;
    core_reset_left = RESET_CYCLES;
    ring_reset_left = RESET_CYCLES;
    core_reset_request = 1'b0;
    ring_reset_request = 1'b0;
    core_released = 1'b0;
    ring_released = 1'b0;
  end

  if (!PARTITION) begin : g_top

    localparam logic [7:0] REG_ID = 8'h00;
    localparam logic [7:0] REG_CONTROL = 8'h01;
    localparam logic [7:0] REG_BIST_CMD = 8'h02;
    localparam logic [7:0] REG_STATUS = 8'h03;
    localparam logic [7:0] REG_RING_STATUS = 8'h40;
    localparam logic [31:0] ID_VALUE = 32'h4D524C01;
    localparam int REPLY_WAIT = 256;
    localparam int BIST_POLLS = 30;
    localparam int TRAFFIC_RESULTS = 100;

    // One level-1 node for {vrf 3, group[27:20] 0xa5}, whose single leaf
    // gives route 5, group index 0x1234 with RPF port 0x11
    localparam logic [3:0] HIT_VRF = 4'h3;
    localparam logic [7:0] HIT_GROUP_TOP = 8'ha5;
    localparam logic [7:0] HIT_PORT = 8'h11;
    localparam logic [79:0] LEAF_WORD = {5'b0, 2'd0, 9'd0, 48'h0, 16'h8005};
    localparam logic [79:0] ROUTE_WORD = {6'b0, 10'd2, 8'h00, 16'h1234, HIT_PORT, 32'h0};
    localparam logic [79:0] NODE = {2'd0, 15'h0, HIT_VRF, HIT_GROUP_TOP, 32'h1, 11'd0, 8'h0};

    logic        w_req_valid;
    logic [55:0] w_req_data;
    logic        w_req_credit;
    logic        e_res_valid;
    logic [33:0] e_res_data;
    logic [8:0]  s_ring_in;
    logic [8:0]  s_ring_out;
    logic        scan_en;
    logic [31:0] scan_in;
    logic [31:0] scan_out;

    mrl_top dut (
      .w_req_valid  (w_req_valid),
      .w_req_data   (w_req_data),
      .w_req_credit (w_req_credit),
      .e_res_valid  (e_res_valid),
      .e_res_data   (e_res_data),
      .s_ring_in    (s_ring_in),
      .s_ring_out   (s_ring_out),
      .scan_en      (scan_en),
      .scan_in      (scan_in),
      .scan_out     (scan_out),
      .clk          (clk),
      .ring_clk     (ring_clk),
      .rst_n        (rst_n),
      .ring_rst_n   (ring_rst_n)
    );

    // Partition outputs inside the top, gathered over the four levels
    logic [4:1]       level_match;
    logic [4:1][15:0] level_leaf;
    logic [4:1]       level_done;
    logic [4:1][3:0]  level_status;
    logic [4:1]       level_bist_done;
    logic [4:1]       level_bist_fail;
    logic [4:1]       level_bist_status;

    assign level_match = {dut.u_level4.lr_match, dut.u_level3.lr_match, dut.u_level2.lr_match, dut.u_level1.lr_match};
    assign level_leaf = {dut.u_level4.lr_leaf, dut.u_level3.lr_leaf, dut.u_level2.lr_leaf, dut.u_level1.lr_leaf};
    assign level_done = {dut.u_level4.lr_done, dut.u_level3.lr_done, dut.u_level2.lr_done, dut.u_level1.lr_done};
    assign level_status = {dut.u_level4.lr_status, dut.u_level3.lr_status, dut.u_level2.lr_status, dut.u_level1.lr_status};
    assign level_bist_done = {dut.u_level4.bist_done, dut.u_level3.bist_done, dut.u_level2.bist_done, dut.u_level1.bist_done};
    assign level_bist_fail = {dut.u_level4.bist_fail, dut.u_level3.bist_fail, dut.u_level2.bist_fail, dut.u_level1.bist_fail};
    assign level_bist_status = {dut.u_level4.bist_status, dut.u_level3.bist_status, dut.u_level2.bist_status, dut.u_level1.bist_status};

    // Output list
    int out_credit;
    int out_valid;
    int out_frame_start;
    int out_scan;
    int out_level_match;
    int out_level_done;
    int out_level_status;
    int out_level_bist_done;
    int out_level_bist_fail;
    int out_level_bist_status;
    int out_result_data;
    int out_ring_byte;
    int out_level_leaf;

    initial begin
      #0;
      out_credit = add_output("w_req_credit", "clk", "");
      out_valid = add_output("e_res_valid", "clk", "");
      out_frame_start = add_output("s_ring_out[8]", "ring_clk", "");
      out_scan = add_output("scan_out[31:0]", "clk", "");
      out_level_match = add_output("u_level1-4 lr_match", "clk", "");
      out_level_done = add_output("u_level1-4 lr_done", "clk", "");
      out_level_status = add_output("u_level1-4 lr_status", "clk", "");
      out_level_bist_done = add_output("u_level1-4 bist_done", "clk", "");
      out_level_bist_fail = add_output("u_level1-4 bist_fail", "clk", "");
      out_level_bist_status = add_output("u_level1-4 bist_status", "clk", "");
      out_result_data = add_output("e_res_data", "clk", "e_res_valid high");
      out_ring_byte = add_output("s_ring_out[7:0]", "ring_clk", "inside a frame");
      out_level_leaf = add_output("u_level1-4 lr_leaf", "clk", "lr_match high");
    end

    // Core domain checks, on the values held through the cycle that ends.
    // The partitions take their reset from a spine register and register it
    // once more, so they leave reset two cycles after the spine. Their
    // outputs are checked from the edge at which all four have seen their
    // rst_n high, and from then on without a break.
    bit level_checking;

    always @(posedge clk) begin
      if (core_checking && dut.level_rst_n === 4'hf) begin
        level_checking = 1'b1;
      end
      if (core_checking) begin
        check_control(out_credit, $isunknown(w_req_credit));
        check_control(out_valid, $isunknown(e_res_valid));
        check_control(out_scan, $isunknown(scan_out));
        check_data(out_result_data, e_res_valid, $isunknown(e_res_data));
      end
      if (level_checking) begin
        check_control(out_level_match, $isunknown(level_match));
        check_control(out_level_done, $isunknown(level_done));
        check_control(out_level_status, $isunknown(level_status));
        check_control(out_level_bist_done, $isunknown(level_bist_done));
        check_control(out_level_bist_fail, $isunknown(level_bist_fail));
        check_control(out_level_bist_status, $isunknown(level_bist_status));
        for (int k = 1; k <= 4; k++) begin
          check_data(out_level_leaf, level_match[k], $isunknown(level_leaf[k]));
        end
      end
    end

    // Ring domain checks. Bit 8 marks a first byte, and the bytes of a frame
    // up to the length that its command gives must be known, since the next
    // engine parses them. Idle bytes are only counted.
    int out_position;
    int out_length;
    bit out_in_frame;

    always @(posedge ring_clk) begin
      if (s_ring_out[8] === 1'b1) begin
        out_in_frame = 1'b1;
        out_position = 0;
        out_length = 0;
      end else if (out_in_frame) begin
        out_position++;
        if (out_position == 1) begin
          out_length = frame_length(s_ring_out[7:0]);
        end
        if (out_position > 1 && out_position >= out_length) begin
          out_in_frame = 1'b0;
        end
      end
      if (ring_checking) begin
        check_control(out_frame_start, $isunknown(s_ring_out[8]));
        check_data(out_ring_byte, out_in_frame, $isunknown(s_ring_out[7:0]));
      end
    end

    // Parser: sends one request per credit held while traffic is on, and
    // clears its credit count with the core reset
    int          credits;
    bit          traffic;
    bit          first_access;
    longint      results;
    longint      hits;
    logic [15:0] handle;

    always @(posedge clk) begin
      if (!rst_n) begin
        credits = 0;
      end else if (w_req_credit === 1'b1) begin
        credits++;
      end
      if (e_res_valid === 1'b1) begin
        results++;
        if (e_res_data[1] === 1'b1) begin
          hits++;
        end
      end
    end

    always @(negedge clk) begin
      w_req_valid <= 1'b0;
      w_req_data <= '0;
      if (first_access && !core_reset_request && core_reset_left == 1) begin
        // Request in the first cycle after the core reset, with no credit held
        w_req_valid <= 1'b1;
        w_req_data <= {4'h3, 28'h00a5a5a, 8'h11, handle};
        handle++;
        first_access = 1'b0;
      end else if (traffic && core_pin_next() && credits > 0) begin
        credits--;
        w_req_valid <= 1'b1;
        if (handle[0]) begin
          w_req_data <= {HIT_VRF, HIT_GROUP_TOP, 20'($urandom), handle[1] ? HIT_PORT : 8'($urandom), handle};
        end else begin
          w_req_data <= {4'($urandom), 28'($urandom), 8'($urandom), handle};
        end
        handle++;
      end
    end

    // Ring master: one word per ring cycle from the queue, idle bytes otherwise
    logic [8:0] ring_queue[$];
    longint     ring_words_sent;

    always @(negedge ring_clk) begin
      if (ring_queue.size() > 0) begin
        s_ring_in <= ring_queue.pop_front();
        ring_words_sent++;
      end else begin
        s_ring_in <= 9'h000;
      end
    end

    // CRC-8, polynomial 0x07, start 0xff, hop field of byte 0 taken as zero
    function automatic logic [7:0] crc_byte(logic [7:0] crc, logic [7:0] data);
      logic [7:0] value;
      value = crc ^ data;
      for (int i = 0; i < 8; i++) begin
        value = value[7] ? {value[6:0], 1'b0} ^ 8'h07 : {value[6:0], 1'b0};
      end
      return value;
    endfunction

    function automatic logic [7:0] frame_check(logic [7:0] bytes[$]);
      logic [7:0] crc;
      crc = crc_byte(8'hff, {bytes[0][7], 7'b0});
      for (int i = 1; i < bytes.size(); i++) begin
        crc = crc_byte(crc, bytes[i]);
      end
      return crc;
    endfunction

    function automatic int frame_length(logic [7:0] command);
      case (command)
        8'h01: return 8;
        8'h02: return 4;
        8'h10, 8'h11, 8'h12, 8'h13, 8'h14: return 13;
        8'h82: return 8;
        default: return 0;
      endcase
    endfunction

    task automatic send_frame(logic [7:0] bytes[$]);
      bytes.push_back(frame_check(bytes));
      ring_queue.push_back({1'b1, bytes[0]});
      for (int i = 1; i < bytes.size(); i++) begin
        ring_queue.push_back({1'b0, bytes[i]});
      end
    endtask

    task automatic register_write(logic [6:0] hop, logic [7:0] address, logic [31:0] data);
      send_frame('{{1'b0, hop}, 8'h01, address, data[31:24], data[23:16], data[15:8], data[7:0]});
    endtask

    task automatic operation(logic [7:0] command, logic [79:0] payload);
      logic [7:0] bytes[$];
      bytes = '{8'h00, command};
      for (int i = 9; i >= 0; i--) begin
        bytes.push_back(payload[8*i +: 8]);
      end
      send_frame(bytes);
    endtask

    // A first-stride write for another engine, which this one only forwards
    task automatic passing_frame(logic [6:0] hop);
      send_frame('{{1'b0, hop}, 8'h10, 8'h00, 8'h05, 8'h80, 8'h01, 8'h80, 8'h02, 8'h80, 8'h03, 8'h80, 8'h04});
    endtask

    // Reply monitor: a frame with R = 1 on s_ring_out
    logic [8:0] reply_words[$];
    bit         reply_done;
    longint     frames_out;

    always @(posedge ring_clk) begin
      if (s_ring_out[8] === 1'b1) begin
        frames_out++;
      end
      if (s_ring_out[8] === 1'b1 && s_ring_out[7] === 1'b1) begin
        reply_words = '{s_ring_out};
        reply_done = 1'b0;
      end else if (reply_words.size() > 0 && reply_words.size() < 8) begin
        reply_words.push_back(s_ring_out);
        if (reply_words.size() == 8) begin
          reply_done = 1'b1;
        end
      end
    end

    task automatic register_read(logic [7:0] address, output logic [31:0] data, output bit received);
      logic [7:0] bytes[$];
      longint     sent_by;
      int         waited;
      reply_words.delete();
      reply_done = 1'b0;
      received = 1'b0;
      data = 'x;
      send_frame('{8'h00, 8'h02, address});
      sent_by = ring_words_sent + ring_queue.size();
      while (ring_words_sent < sent_by) begin
        @(posedge ring_clk);
      end
      waited = 0;
      while (!reply_done && waited < REPLY_WAIT) begin
        @(posedge ring_clk);
        waited++;
      end
      if (!reply_done) begin
        return;
      end
      for (int i = 0; i < 7; i++) begin
        bytes.push_back(reply_words[i][7:0]);
      end
      if (reply_words[1] !== 9'h082 || reply_words[2] !== {1'b0, address} ||
          reply_words[7] !== {1'b0, frame_check(bytes)}) begin
        stop($sformatf("malformed reply to the read of register %02h", address));
      end
      data = {reply_words[3][7:0], reply_words[4][7:0], reply_words[5][7:0], reply_words[6][7:0]};
      received = 1'b1;
    endtask

    initial begin
      logic [31:0] value;
      bit          received;
      bit          bist_done;
      longint      results_before;
      longint      frames_before;

      w_req_valid = 1'b0;
      w_req_data = '0;
      s_ring_in = 9'h000;
      scan_en = 1'b0;
      scan_in = '0;
      credits = 0;
      level_checking = 1'b0;
      traffic = 1'b0;
      first_access = 1'b0;
      results = 0;
      hits = 0;
      handle = 16'h0100;
      ring_words_sent = 0;
      frames_out = 0;
      reply_done = 1'b0;

      // Registers and SRAMs must start unknown, or the run proves nothing
      @(posedge clk);
      if (!$isunknown(e_res_valid) || !$isunknown(w_req_credit) || !$isunknown(dut.u_fs0.u_macro.mem[0]) ||
          !$isunknown(dut.u_level1.u_subtable0.u_macro.mem[0])) begin
        stop("outputs or SRAM words were known before any reset, so the run did not start in four states");
      end
      $display("  start: e_res_valid %b, w_req_credit %b, first-stride and subtable words unknown",
               e_res_valid, w_req_credit);

      // Power-up: both resets from time zero, idle inputs, then one frame
      // that the engine forwards
      while (!ring_released || !core_released) begin
        @(posedge clk);
      end
      wait_ring(SETTLE_RING_CYCLES);
      passing_frame(7'd1);
      wait_ring(20);
      phase_verdict("power-up reset");
      enter_phase(PHASE_TRAFFIC);

      // The ring answers, then BIST clears the tables
      register_read(REG_ID, value, received);
      if (!received || value !== ID_VALUE) begin
        stop($sformatf("ID read gave %08h (received %0d)", value, received));
      end
      register_write(7'd0, REG_BIST_CMD, 32'h1);
      bist_done = 1'b0;
      for (int poll = 0; poll < BIST_POLLS && !bist_done; poll++) begin
        wait_core(1000);
        register_read(REG_STATUS, value, received);
        bist_done = received && value[5] === 1'b1;
      end
      if (!bist_done || value[6] !== 1'b0) begin
        stop($sformatf("BIST did not finish cleanly, STATUS %08h", value));
      end
      $display("  BIST done by core cycle %0d, STATUS %08h", core_cycle, value);

      // Tables: a leaf before the node that points to it, then lookups
      operation(8'h11, LEAF_WORD);
      operation(8'h12, ROUTE_WORD);
      operation(8'h13, NODE);
      value = 32'h1;
      for (int poll = 0; poll < 10 && value[0] !== 1'b0; poll++) begin
        wait_ring(50);
        register_read(REG_STATUS, value, received);
      end
      if (value[0] !== 1'b0 || value[11:8] !== 4'd1) begin
        stop($sformatf("table load did not finish with a bucket insert, STATUS %08h", value));
      end
      register_write(7'd0, REG_CONTROL, 32'h1);
      traffic = 1'b1;
      for (int waited = 0; waited < 4000 && results < TRAFFIC_RESULTS; waited++) begin
        @(posedge clk);
      end
      if (results < TRAFFIC_RESULTS || hits == 0) begin
        stop($sformatf("%0d results and %0d hits before the ring reset", results, hits));
      end
      $display("  traffic: %0d results, %0d hits, STATUS %08h after the table load", results, hits, value);
      phase_verdict("table load and traffic");

      // Ring reset alone, in mid-frame, with lookups running. The next frame
      // starts in the first ring cycle after the pin rises.
      enter_phase(PHASE_RING_RESET);
      results_before = results;
      passing_frame(7'd1);
      @(posedge ring_clk);
      while (ring_queue.size() > 7) begin
        @(posedge ring_clk);
      end
      ring_reset_request = 1'b1;
      @(posedge ring_clk);
      ring_queue.delete();
      wait_ring(RESET_CYCLES - 1);
      passing_frame(7'd2);
      while (!ring_released) begin
        @(posedge ring_clk);
      end
      wait_ring(40);
      register_read(REG_ID, value, received);
      if (!received || value !== ID_VALUE) begin
        stop($sformatf("ID read after the ring reset gave %08h (received %0d)", value, received));
      end
      wait_ring(SETTLE_RING_CYCLES);
      if (results - results_before < TRAFFIC_RESULTS) begin
        stop($sformatf("lookups stalled across the ring reset (%0d results)", results - results_before));
      end
      $display("  ring reset: %0d results during the phase, ID read back", results - results_before);
      phase_verdict("ring reset alone");

      // Core reset alone, in mid-traffic, with frames passing on the ring.
      // A request without credit follows in the first cycle after it.
      enter_phase(PHASE_CORE_RESET);
      frames_before = frames_out;
      passing_frame(7'd1);
      passing_frame(7'd3);
      wait_ring(6);
      first_access = 1'b1;
      core_reset();
      traffic = 1'b0;
      passing_frame(7'd2);
      register_read(REG_RING_STATUS, value, received);
      $display("  core reset: RING_STATUS %s", received ? $sformatf("%08h", value) : "not answered");
      wait_ring(SETTLE_RING_CYCLES);
      if (frames_out - frames_before < 3) begin
        stop($sformatf("only %0d frames left the engine during the core reset phase", frames_out - frames_before));
      end
      phase_verdict("core reset alone");

      $display("  %0d results (%0d hits), %0d frames out, %0d core and %0d ring cycles",
               results, hits, frames_out, core_cycle, ring_cycle);
      finish_run();
    end

  end else begin : g_level

    localparam logic [26:0] NODE_TAG = 27'h2a5c3e1;
    localparam logic [31:0] NODE_BITMAP = 32'h0001_0001;
    localparam logic [10:0] NODE_BASE = 11'd4;
    localparam int BURST_CYCLES = 40;
    localparam int STEP_GAP = 32;

    logic        lk_valid;
    logic [26:0] lk_tag;
    logic [4:0]  lk_stride;
    logic        lk_upd;
    logic [1:0]  lk_step;
    logic        lk_delete;
    logic [63:0] lk_data;
    logic [8:0]  lk_addr;
    logic        lr_match;
    logic [15:0] lr_leaf;
    logic        lr_done;
    logic [3:0]  lr_status;
    logic        bist_start;
    logic        bist_done;
    logic        bist_fail;
    logic        bist_status;
    logic        scan_en;
    logic [5:0]  scan_in;
    logic [5:0]  scan_out;

    mrl_level dut (
      .clk         (clk),
      .rst_n       (rst_n),
      .lk_valid    (lk_valid),
      .lk_tag      (lk_tag),
      .lk_stride   (lk_stride),
      .lk_upd      (lk_upd),
      .lk_step     (lk_step),
      .lk_delete   (lk_delete),
      .lk_data     (lk_data),
      .lk_addr     (lk_addr),
      .lr_match    (lr_match),
      .lr_leaf     (lr_leaf),
      .lr_done     (lr_done),
      .lr_status   (lr_status),
      .bist_start  (bist_start),
      .bist_done   (bist_done),
      .bist_fail   (bist_fail),
      .bist_status (bist_status),
      .scan_en     (scan_en),
      .scan_in     (scan_in),
      .scan_out    (scan_out)
    );

    int out_match;
    int out_done;
    int out_status;
    int out_bist_done;
    int out_bist_fail;
    int out_bist_status;
    int out_scan;
    int out_leaf;

    initial begin
      #0;
      out_match = add_output("lr_match", "clk", "");
      out_done = add_output("lr_done", "clk", "");
      out_status = add_output("lr_status", "clk", "");
      out_bist_done = add_output("bist_done", "clk", "");
      out_bist_fail = add_output("bist_fail", "clk", "");
      out_bist_status = add_output("bist_status", "clk", "");
      out_scan = add_output("scan_out[5:0]", "clk", "");
      out_leaf = add_output("lr_leaf", "clk", "lr_match high");
    end

    always @(posedge clk) begin
      if (core_checking) begin
        check_control(out_match, $isunknown(lr_match));
        check_control(out_done, $isunknown(lr_done));
        check_control(out_status, $isunknown(lr_status));
        check_control(out_bist_done, $isunknown(bist_done));
        check_control(out_bist_fail, $isunknown(bist_fail));
        check_control(out_bist_status, $isunknown(bist_status));
        check_control(out_scan, $isunknown(scan_out));
        check_data(out_leaf, lr_match, $isunknown(lr_leaf));
      end
    end

    // Probes and update steps are driven half a cycle before the edge
    // that samples them, and every input returns to idle between them.
    bit     probing;
    int     probe_count;
    longint match_count;

    always @(posedge clk) begin
      if (lr_match === 1'b1) begin
        match_count++;
      end
    end

    task automatic idle_inputs();
      lk_valid = 1'b0;
      lk_tag = '0;
      lk_stride = '0;
      lk_upd = 1'b0;
      lk_step = '0;
      lk_delete = 1'b0;
      lk_data = '0;
      lk_addr = '0;
    endtask

    always @(negedge clk) begin
      if (probing && core_pin_next()) begin
        lk_valid = 1'b1;
        lk_tag = probe_count[0] ? NODE_TAG : NODE_TAG ^ 27'h1;
        lk_stride = 5'(probe_count * 7);
        probe_count++;
      end else if (!lk_upd) begin
        lk_valid = 1'b0;
        lk_tag = '0;
        lk_stride = '0;
      end
    end

    task automatic update_step(logic [1:0] step, logic [63:0] data, logic [8:0] address);
      @(negedge clk);
      lk_upd = 1'b1;
      lk_step = step;
      lk_tag = NODE_TAG;
      lk_delete = 1'b0;
      lk_data = data;
      lk_addr = address;
      @(negedge clk);
      idle_inputs();
    endtask

    task automatic wait_done(string what, logic [3:0] expected);
      int waited;
      waited = 0;
      while (lr_done !== 1'b1 && waited < 16) begin
        @(posedge clk);
        waited++;
      end
      if (lr_done !== 1'b1 || lr_status !== expected) begin
        stop($sformatf("%s: lr_done %b, lr_status %0d, expected status %0d", what, lr_done, lr_status, expected));
      end
    endtask

    initial begin
      int     waited;
      longint match_count_before;

      if (skip_ring) begin
        $fatal(1, "RESET-X FAIL: the partition has no ring reset to skip");
      end
      idle_inputs();
      bist_start = 1'b0;
      scan_en = 1'b0;
      scan_in = '0;
      probing = 1'b0;
      probe_count = 0;
      match_count = 0;

      @(posedge clk);
      if (!$isunknown(lr_match) || !$isunknown(lr_done) || !$isunknown(dut.u_subtable0.u_macro.mem[0]) ||
          !$isunknown(dut.u_leaf0.u_macro.mem[0])) begin
        stop("outputs or SRAM words were known before any reset, so the run did not start in four states");
      end
      $display("  start: lr_match %b, lr_done %b, subtable and leaf words unknown", lr_match, lr_done);

      // Power-up reset
      while (!core_released) begin
        @(posedge clk);
      end
      wait_core(SETTLE_CORE_CYCLES);
      phase_verdict("power-up reset");

      // BIST clears the SRAMs
      enter_phase(PHASE_TRAFFIC);
      @(negedge clk);
      bist_start = 1'b1;
      waited = 0;
      while (bist_done !== 1'b1 && waited < 12000) begin
        @(posedge clk);
        waited++;
      end
      if (bist_done !== 1'b1 || bist_fail !== 1'b0) begin
        stop($sformatf("BIST: done %b, fail %b after %0d cycles", bist_done, bist_fail, waited));
      end
      wait_core(8);
      @(negedge clk);
      bist_start = 1'b0;
      wait_core(4);
      $display("  BIST done after %0d cycles", waited);

      // One leaf word and one node, so that probes match
      update_step(2'd0, {16'h0, 16'h0, 16'h8007, 16'h8006}, 9'd1);
      wait_done("leaf write", 4'd0);
      wait_core(STEP_GAP);
      update_step(2'd1, {21'b0, NODE_BITMAP, NODE_BASE}, 9'd0);
      wait_core(STEP_GAP);
      update_step(2'd2, {21'b0, NODE_BITMAP, NODE_BASE}, 9'd0);
      wait_core(STEP_GAP);
      update_step(2'd3, {21'b0, NODE_BITMAP, NODE_BASE}, 9'd0);
      wait_done("node insert", 4'd1);
      wait_core(STEP_GAP);

      // Reset in mid-burst: inputs idle while it is asserted, probes again
      // from the first cycle after it
      probing = 1'b1;
      wait_core(BURST_CYCLES - 16);
      match_count_before = match_count;
      phase_verdict("BIST, updates and probes");
      enter_phase(PHASE_CORE_RESET);
      core_reset();
      wait_core(16);
      probing = 1'b0;
      wait_core(SETTLE_CORE_CYCLES);
      if (match_count_before == 0 || match_count == match_count_before) begin
        stop($sformatf("probes matched %0d times before the reset and %0d after", match_count_before, match_count - match_count_before));
      end
      $display("  reset: %0d matches before it, %0d after", match_count_before, match_count - match_count_before);
      phase_verdict("reset in mid-burst");

      $display("  %0d probes, %0d core cycles", probe_count, core_cycle);
      finish_run();
    end

  end

endmodule
