`timescale 1ns/1ps

// Top-level testbench. A case script from tests/cases loads the tables and
// gives each lookup key its result in every table state, as the reference
// model computes it. We accept a result from any state that its request could
// have seen: no earlier than a state already seen or confirmed by a STATUS
// read, and no later than the last operation whose frame had started when the
// request was accepted. Resets, BIST entry and the first accesses after a
// reset are timed here rather than in the script.
module mrl_tb;

  localparam int BUFFER_DEPTH = 8;
  localparam int LATENCY = 12;
  localparam int LATENCY_BOUND = 14;
  localparam int BUBBLE_GAP = 32;
  localparam int BIST_BOUND = 50000;
  localparam int BIST_MARCH = 10240;
  localparam int NO_STATE = 32'h7fffffff;
  localparam int REPLY_WAIT = 256;
  localparam int FRAME_SPACING = 13;

  // A reset pin sampled low at one edge reaches the second synchroniser flop at
  // the next and clears the domain's flops at the one after, so outputs are
  // judged from the fourth edge on.
  localparam int RESET_ACTED = 4;

  // The core shows itself in reset for this many cycles after its own reset
  // ends. Releases are placed so that the end of that hold lies at least
  // EDGE_MARGIN_NS from every ring edge.
  localparam int CORE_HOLD = 16;
  localparam real EDGE_MARGIN_NS = 0.3;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_BIST_CMD = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_STICKY = 8'h04;
  localparam logic [7:0] REG_BIST_RESULT = 8'h05;
  localparam logic [7:0] REG_OP_COUNT = 8'h06;
  localparam logic [7:0] REG_RING_STATUS = 8'h40;

  localparam logic [7:0] CMD_FS_WRITE = 8'h10;
  localparam logic [7:0] CMD_NODE_INSERT = 8'h13;

  // Run options
  string test_name;
  int    seed;
  real   period_ns;
  real   ring_period_ns;
  real   ring_offset_ns;
  longint cycle_limit;
  real   stuck_until_ns;

  // Design ports
  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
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

  // Run state
  bit     failed;
  longint cycle;
  longint ring_cycle;
  int     core_reset_count;
  int     ring_reset_count;
  bit     core_judge;
  bit     ring_judge;
  real    ring_edge_ns;
  real    ring_edge_period_ns;
  int     hold_checks;
  bit     readback;
  bit     readback_done;

  // Lookup keys: request bits [55:16] and result segments per state
  logic [39:0] key_data[$];
  int          key_first[$];
  int          key_count[$];
  int          segment_state[$];
  logic [17:0] segment_result[$];

  // Parser side
  int          credits;
  int          explicit_key[$];
  int          traffic_first;
  int          traffic_last;
  bit          traffic_on;
  int          overrun_pending;
  int          probe_cycles;
  bit          core_release_request;
  logic [15:0] next_handle;

  // Requests in flight, oldest first
  int          flight_key[$];
  logic [15:0] flight_handle[$];
  longint      flight_accept[$];
  int          flight_high[$];

  // Table state bookkeeping
  int state_started;
  int state_seen;
  bit unbounded;
  bit quiet;

  // Measurements
  bit     measuring;
  longint measure_results;
  longint measure_cycles;
  real    measure_start_ns;
  bit     latency_mode;
  int     latency_max;
  int     latency_count;
  longint results_total;
  longint bist_cycles_max;
  int     reply_delay_max;

  // Ring master
  logic [8:0] ring_fifo[$];
  int         ring_fifo_tag[$];
  longint     ring_words_queued;
  longint     ring_words_sent;
  longint     ring_last_end;
  bit         ring_release_request;

  // Ring output monitor
  logic [8:0] out_frame[$];
  int         out_length;
  logic [8:0] forward_words[$];
  int         forward_lengths[$];
  bit         read_pending;
  logic [7:0] read_address;
  bit         reply_started;
  bit         reply_done;
  logic [31:0] reply_data;
  longint     reply_start_ring_cycle;
  bit         ring_cut_allowed;
  bit         ring_trace;
  bit         script_trace;

  // Failure and pass
  function automatic void fail(string message);
    if (!failed) begin
      $display("BENCH FAIL %s: %s (core cycle %0d, ring cycle %0d, time %0t)",
               test_name, message, cycle, ring_cycle, $time);
    end
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void note(string message);
    $display("  %s: %s (core cycle %0d)", test_name, message, cycle);
  endfunction

  // CRC-8, polynomial 0x07, start 0xff
  function automatic logic [7:0] crc_byte(logic [7:0] crc, logic [7:0] data);
    logic [7:0] value;
    value = crc ^ data;
    for (int i = 0; i < 8; i++) begin
      if (value[7]) begin
        value = {value[6:0], 1'b0} ^ 8'h07;
      end else begin
        value = {value[6:0], 1'b0};
      end
    end
    return value;
  endfunction

  function automatic logic [7:0] frame_check(logic [8:0] words[$]);
    logic [7:0] crc;
    crc = crc_byte(8'hff, {words[0][7], 7'b0});
    for (int i = 1; i + 1 < words.size(); i++) begin
      crc = crc_byte(crc, words[i][7:0]);
    end
    return crc;
  endfunction

  function automatic int frame_length(logic [7:0] command);
    case (command)
      8'h01: return 8;
      8'h02: return 4;
      8'h10: return 13;
      8'h11: return 13;
      8'h12: return 13;
      8'h13: return 13;
      8'h14: return 13;
      8'h82: return 8;
      default: return 0;
    endcase
  endfunction

  function automatic string words_text(logic [8:0] words[$]);
    string text;
    text = "";
    foreach (words[i]) begin
      text = {text, $sformatf(" %03h", words[i])};
    end
    return text;
  endfunction

  // BIST result that the fault plusargs of the SRAM models call for. An
  // empty instance name stands for every instance of that SRAM name, as in the
  // models: the spine's own SRAMs, or that SRAM in all four levels.
  function automatic int name_index(string name, string prefix);
    if (name.len() <= prefix.len()) begin
      return -1;
    end
    if (name.substr(0, prefix.len() - 1) != prefix) begin
      return -1;
    end
    return name.substr(prefix.len(), name.len() - 1).atoi();
  endfunction

  function automatic logic [31:0] sram_bits(string in_name, string at_name);
    logic [31:0] bits;
    int          level;
    int          index;
    bits = 32'h0;
    index = name_index(at_name, "u_fs");
    if (index >= 0 && index < 4 && in_name.len() == 0) begin
      return 32'h1 << index;
    end
    index = name_index(at_name, "u_route");
    if (index >= 0 && index < 4 && in_name.len() == 0) begin
      return 32'h1 << (4 + index);
    end
    index = name_index(at_name, "u_subtable");
    if (index < 0 || index > 3) begin
      index = name_index(at_name, "u_leaf");
      index = (index >= 0 && index < 2) ? 4 + index : -1;
    end
    level = name_index(in_name, "u_level");
    if (index >= 0 && in_name.len() == 0) begin
      for (int k = 1; k <= 4; k++) begin
        bits |= 32'h1 << (8 + 6 * (k - 1) + index);
      end
      return bits;
    end
    if (index >= 0 && level >= 1 && level <= 4) begin
      return 32'h1 << (8 + 6 * (level - 1) + index);
    end
    fail($sformatf("no SRAM is named by %s/%s in the fault plusargs", in_name, at_name));
    return 32'h0;
  endfunction

  // SRAMs named by one IN/AT pair and by a comma-separated list of them
  function automatic logic [31:0] named_bits(string in_name, string at_name, string list);
    logic [31:0] bits;
    string       pair;
    int          slash;
    bits = 32'h0;
    if (at_name.len() > 0) begin
      bits |= sram_bits(in_name, at_name);
    end
    pair = "";
    for (int position = 0; position <= list.len(); position++) begin
      if (position == list.len() || list[position] == ",") begin
        slash = -1;
        for (int i = 0; i < pair.len(); i++) begin
          if (pair[i] == "/") begin
            slash = i;
          end
        end
        if (pair.len() > 0 && slash < 0) begin
          bits |= sram_bits("", pair);
        end else if (pair.len() > 0) begin
          bits |= sram_bits(slash == 0 ? "" : pair.substr(0, slash - 1), pair.substr(slash + 1, pair.len() - 1));
        end
        pair = "";
      end else begin
        pair = {pair, string'(list[position])};
      end
    end
    return bits;
  endfunction

  // Stuck bits and address-decoder faults
  function automatic logic [31:0] fault_expectation();
    string at_name;
    string in_name;
    string list;
    logic [31:0] bits;

    at_name = "";
    in_name = "";
    list = "";
    void'($value$plusargs("stuck_at=%s", at_name));
    void'($value$plusargs("stuck_in=%s", in_name));
    void'($value$plusargs("stuck=%s", list));
    bits = named_bits(in_name, at_name, list);

    at_name = "";
    in_name = "";
    list = "";
    void'($value$plusargs("decoder_at=%s", at_name));
    void'($value$plusargs("decoder_in=%s", in_name));
    void'($value$plusargs("decoder=%s", list));
    return bits | named_bits(in_name, at_name, list);
  endfunction

  // Clocks
  task automatic run_core_clock();
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  endtask

  task automatic run_ring_clock();
    ring_clk = 1'b0;
    #(ring_offset_ns);
    forever begin
      ring_clk = ~ring_clk;
      #(ring_period_ns / 2.0);
    end
  endtask

  // Result check against the key's states
  function automatic void check_result(logic [33:0] result);
    int          key;
    logic [15:0] handle;
    longint      accept;
    int          high;
    int          first;
    int          count;
    int          match;
    int          start;
    int          stop;
    int          latency;
    string       expected;

    if (flight_key.size() == 0) begin
      fail($sformatf("result %09h without an accepted request", result));
      return;
    end
    key = flight_key.pop_front();
    handle = flight_handle.pop_front();
    accept = flight_accept.pop_front();
    high = flight_high.pop_front();
    if (result[33:18] !== handle) begin
      fail($sformatf("result %09h carries handle %04h, the next result in order has handle %04h",
                     result, result[33:18], handle));
      return;
    end

    first = key_first[key];
    count = key_count[key];
    match = -1;
    expected = "";
    for (int k = 0; k < count; k++) begin
      start = segment_state[first + k];
      stop = (k + 1 < count) ? segment_state[first + k + 1] : NO_STATE;
      if (start > high) begin
        break;
      end
      if (stop > state_seen) begin
        expected = {expected, $sformatf(" %05h (state %0d)", segment_result[first + k], start)};
        if (segment_result[first + k] === result[17:0]) begin
          match = k;
          break;
        end
      end
    end
    if (match < 0) begin
      fail($sformatf("key %0d request %014h handle %04h: result %05h, expected one of%s (states %0d to %0d)",
                     key, {key_data[key], handle}, handle, result[17:0],
                     expected, state_seen, high));
      return;
    end
    if (segment_state[first + match] > state_seen) begin
      state_seen = segment_state[first + match];
    end

    latency = int'(cycle - 1 - accept);
    if (latency_mode) begin
      latency_count++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency != LATENCY) begin
        fail($sformatf("latency %0d cycles with an empty buffer, the specification gives %0d",
                       latency, LATENCY));
      end
    end
    results_total++;
    if (measuring) begin
      measure_results++;
    end
  endfunction

  // Core side sampling: watchdog, resets, credits and results
  always @(posedge clk) begin
    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: the run did not end within %0d core cycles", cycle_limit));
    end

    if (!rst_n) begin
      core_reset_count++;
    end else begin
      core_reset_count = 0;
    end
    if (core_reset_count == RESET_ACTED) begin
      core_judge = 1'b1;
      traffic_on = 1'b0;
      explicit_key.delete();
      overrun_pending = 0;
      flight_key.delete();
      flight_handle.delete();
      flight_accept.delete();
      flight_high.delete();
    end

    // Parser credit count, cleared by the core reset
    if (!rst_n) begin
      credits = 0;
    end else if (core_judge && w_req_credit === 1'b1) begin
      credits++;
      if (credits > BUFFER_DEPTH) begin
        fail($sformatf("credit %0d issued while the parser already holds %0d", credits, BUFFER_DEPTH));
      end
    end

    if (core_judge) begin
      if ($isunknown(w_req_credit) || $isunknown(e_res_valid)) begin
        fail("w_req_credit or e_res_valid is unknown after reset");
      end
      if (core_reset_count >= RESET_ACTED && (w_req_credit !== 1'b0 || e_res_valid !== 1'b0)) begin
        fail($sformatf("w_req_credit %b, e_res_valid %b in core reset cycle %0d",
                       w_req_credit, e_res_valid, core_reset_count));
      end
      if (quiet && w_req_credit === 1'b1) begin
        fail("credit issued while lookups are disabled");
      end
      if (e_res_valid === 1'b0 && e_res_data !== '0) begin
        fail($sformatf("e_res_data %09h is not zero while e_res_valid is low", e_res_data));
      end
      if (e_res_valid === 1'b1) begin
        if (quiet) begin
          fail($sformatf("result %09h while lookups are disabled", e_res_data));
        end
        if ($isunknown(e_res_data)) begin
          fail("e_res_data is unknown with e_res_valid high");
        end
        check_result(e_res_data);
      end
    end
  end

  // Parser side driving, half a cycle after the sampling edge
  always @(negedge clk) begin
    int key;
    if (core_release_request) begin
      rst_n = 1'b1;
      core_release_request = 1'b0;
    end

    w_req_valid <= 1'b0;
    w_req_data <= 56'({$urandom, $urandom});
    if (probe_cycles > 0) begin
      // Requests in the first cycles after the core reset: no credit is held
      w_req_valid <= 1'b1;
      w_req_data <= {24'hd0d0d0, next_handle, 16'h0};
      probe_cycles--;
    end else if (rst_n && core_judge && core_reset_count == 0) begin
      key = -1;
      if (credits > 0 && explicit_key.size() > 0) begin
        key = explicit_key.pop_front();
      end else if (credits > 0 && traffic_on) begin
        key = traffic_first + int'($urandom % (traffic_last - traffic_first + 1));
      end else if (credits == 0 && explicit_key.size() == 0 && overrun_pending > 0) begin
        // Deliberately without a credit: the engine must drop it
        w_req_valid <= 1'b1;
        w_req_data <= {key_data[0], 16'hffff};
        overrun_pending--;
      end
      if (key >= 0) begin
        credits--;
        w_req_valid <= 1'b1;
        w_req_data <= {key_data[key], next_handle};
        flight_key.push_back(key);
        flight_handle.push_back(next_handle);
        flight_accept.push_back(cycle + 1);
        flight_high.push_back(unbounded ? NO_STATE : state_started);
        next_handle++;
      end
    end
  end

  // Measurement window
  always @(posedge clk) begin
    if (measuring) begin
      measure_cycles++;
    end
  end

  // Ring master: one word a ring cycle, idle bytes in between
  always @(negedge ring_clk) begin
    logic [8:0] word;
    int         tag;
    if (ring_release_request) begin
      ring_rst_n = 1'b1;
      ring_release_request = 1'b0;
    end
    if (ring_fifo.size() > 0) begin
      word = ring_fifo.pop_front();
      tag = ring_fifo_tag.pop_front();
      if (tag >= 0) begin
        state_started = tag;
      end
      s_ring_in <= word;
      ring_words_sent++;
    end else begin
      s_ring_in <= 9'h000;
    end
  end

  task automatic ring_push(logic [8:0] words[$], int tag);
    foreach (words[i]) begin
      ring_fifo.push_back(words[i]);
      ring_fifo_tag.push_back(i == 0 ? tag : -1);
    end
    ring_words_queued += words.size();
  endtask

  task automatic ring_flush();
    while (ring_words_sent < ring_words_queued) begin
      @(negedge ring_clk);
    end
  endtask

  // The ring side holds one transfer at a time, so the check bytes of two frames
  // for the core are kept at least one operation frame apart.
  task automatic ring_send(logic [8:0] words[$], int tag);
    ring_flush();
    while (ring_cycle + words.size() < ring_last_end + FRAME_SPACING) begin
      @(negedge ring_clk);
    end
    ring_push(words, tag);
    ring_flush();
    ring_last_end = ring_cycle;
  endtask

  // Ring output: replies to the master and frames passed on to later engines
  function automatic void take_out_frame();
    logic [8:0] expected[$];
    int         length;
    bit         same;

    if (forward_lengths.size() > 0) begin
      length = forward_lengths[0];
      same = (length == out_frame.size());
      for (int i = 0; i < length && same; i++) begin
        same = (forward_words[i] === out_frame[i]);
      end
      if (same) begin
        void'(forward_lengths.pop_front());
        for (int i = 0; i < length; i++) begin
          void'(forward_words.pop_front());
        end
        return;
      end
      for (int i = 0; i < length; i++) begin
        expected.push_back(forward_words[i]);
      end
      fail($sformatf("s_ring_out carried%s, expected the passed frame%s",
                     words_text(out_frame), words_text(expected)));
      return;
    end

    if (out_frame[0] === 9'h180 && out_frame[1] === 9'h082 && read_pending && !reply_done) begin
      if (out_frame[7][7:0] !== frame_check(out_frame)) begin
        fail($sformatf("read reply%s has a bad check byte", words_text(out_frame)));
      end
      if (out_frame[2][7:0] !== read_address) begin
        fail($sformatf("read reply%s for address %02h", words_text(out_frame), read_address));
      end
      reply_data = {out_frame[3][7:0], out_frame[4][7:0], out_frame[5][7:0], out_frame[6][7:0]};
      reply_done = 1'b1;
      return;
    end
    fail($sformatf("unexpected frame on s_ring_out:%s", words_text(out_frame)));
  endfunction

  always @(posedge ring_clk) begin
    logic [8:0] word;
    ring_cycle++;
    if (ring_cycle > 1) begin
      ring_edge_period_ns = $realtime - ring_edge_ns;
    end
    ring_edge_ns = $realtime;
    if (!ring_rst_n) begin
      ring_reset_count++;
    end else begin
      ring_reset_count = 0;
    end
    if (ring_reset_count == RESET_ACTED) begin
      ring_judge = 1'b1;
      if (out_frame.size() > 0) begin
        if (!ring_cut_allowed) begin
          fail($sformatf("frame%s on s_ring_out cut by the ring reset", words_text(out_frame)));
        end
        out_frame.delete();
      end
    end

    if (ring_trace && (s_ring_in !== 9'h000 || s_ring_out !== 9'h000)) begin
      note($sformatf("ring cycle %0d in %03h out %03h", ring_cycle, s_ring_in, s_ring_out));
    end
    if (ring_judge) begin
      word = s_ring_out;
      if ($isunknown(word)) begin
        fail("s_ring_out is unknown after reset");
      end else if (ring_reset_count >= RESET_ACTED) begin
        if (word !== 9'h000) begin
          fail($sformatf("s_ring_out %03h is not idle during the ring reset", word));
        end
      end else if (word[8]) begin
        if (out_frame.size() > 0) begin
          fail($sformatf("frame%s on s_ring_out ended early", words_text(out_frame)));
        end
        out_frame.push_back(word);
        if (word === 9'h180 && read_pending) begin
          reply_started = 1'b1;
          reply_start_ring_cycle = ring_cycle;
        end
      end else if (out_frame.size() > 0) begin
        out_frame.push_back(word);
        if (out_frame.size() == 2) begin
          out_length = frame_length(word[7:0]);
          if (out_length == 0) begin
            fail($sformatf("unknown command %02h on s_ring_out", word[7:0]));
          end
        end
        if (out_frame.size() == out_length) begin
          take_out_frame();
          out_frame.delete();
        end
      end else if (word !== 9'h000 && !ring_cut_allowed) begin
        fail($sformatf("byte %03h on s_ring_out outside a frame", word));
      end
    end
  end

  // Register access
  function automatic void register_write_frame(logic [7:0] address, logic [31:0] data,
                                               ref logic [8:0] words[$]);
    words.delete();
    words.push_back(9'h100);
    words.push_back(9'h001);
    words.push_back({1'b0, address});
    for (int i = 3; i >= 0; i--) begin
      words.push_back({1'b0, data[8 * i +: 8]});
    end
    words.push_back(9'h000);
    words[7] = {1'b0, frame_check(words)};
  endfunction

  task automatic register_write(logic [7:0] address, logic [31:0] data, int tag);
    logic [8:0] words[$];
    register_write_frame(address, data, words);
    ring_send(words, tag);
  endtask

  function automatic void register_read_frame(logic [7:0] address, ref logic [8:0] words[$]);
    words.delete();
    words.push_back(9'h100);
    words.push_back(9'h002);
    words.push_back({1'b0, address});
    words.push_back(9'h000);
    words[3] = {1'b0, frame_check(words)};
  endfunction

  function automatic void reply_expected(logic [7:0] address);
    read_address = address;
    reply_started = 1'b0;
    reply_done = 1'b0;
    read_pending = 1'b1;
  endfunction

  task automatic read_start(logic [7:0] address);
    logic [8:0] words[$];
    register_read_frame(address, words);
    reply_expected(address);
    ring_send(words, -1);
  endtask

  // The master sends nothing after a read until the reply is back or 256 ring cycles have passed
  task automatic read_finish(output bit received);
    longint sent;
    sent = ring_cycle;
    while (!reply_done && ring_cycle < sent + REPLY_WAIT) begin
      @(posedge ring_clk);
    end
    received = reply_done;
    if (received && int'(reply_start_ring_cycle - sent) > reply_delay_max) begin
      reply_delay_max = int'(reply_start_ring_cycle - sent);
    end
    read_pending = 1'b0;
    @(negedge ring_clk);
  endtask

  task automatic register_read(logic [7:0] address, output logic [31:0] data);
    bit received;
    read_start(address);
    read_finish(received);
    if (!received) begin
      fail($sformatf("no reply to the read of register %02h within %0d ring cycles", address, REPLY_WAIT));
    end
    data = reply_data;
  endtask

  task automatic register_check(logic [7:0] address, logic [31:0] mask, logic [31:0] value);
    logic [31:0] data;
    register_read(address, data);
    if ((data & mask) !== value) begin
      fail($sformatf("register %02h reads %08h, expected %08h under mask %08h", address, data, value, mask));
    end
  endtask

  task automatic register_poll(logic [7:0] address, logic [31:0] mask, logic [31:0] value, int limit);
    logic [31:0] data;
    for (int i = 0; i < limit; i++) begin
      register_read(address, data);
      if ((data & mask) === value) begin
        return;
      end
    end
    fail($sformatf("register %02h still reads %08h after %0d reads, waiting for %08h under mask %08h",
                   address, data, limit, value, mask));
  endtask

  // Waits for OP_BUSY low and checks the LAST_OP code of the operation that finished last.
  // Bubbles are at least 32 cycles apart, so no node operation ends sooner than 64
  // cycles after its frame, and we poll only from then on.
  task automatic operation_done(int code);
    logic [31:0] status;
    wait_core(2 * BUBBLE_GAP);
    for (int i = 0; i < 400; i++) begin
      register_read(REG_STATUS, status);
      if (status[0] === 1'b0) begin
        if (status[11:8] !== 4'(code)) begin
          fail($sformatf("LAST_OP %0d, expected %0d (STATUS %08h)", status[11:8], code, status));
        end
        return;
      end
    end
    fail("OP_BUSY still set after 400 reads of STATUS");
  endtask

  task automatic wait_core(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain();
    longint start;
    start = cycle;
    traffic_on = 1'b0;
    while (explicit_key.size() > 0 || flight_key.size() > 0) begin
      @(posedge clk);
      if (cycle > start + 20000) begin
        fail($sformatf("%0d requests still waiting and %0d results still owed after 20000 cycles",
                       explicit_key.size(), flight_key.size()));
      end
    end
  endtask

  // Memory BIST from the ring, with the result checked against the fault plusargs
  task automatic bist_once(logic [8:0] during[$], output logic [31:0] expected);
    logic [31:0] status;
    logic [31:0] data;
    longint      start;
    longint      cycles;
    int          reads;
    bit          faulty;

    faulty = stuck_until_ns == 0.0 || $realtime < stuck_until_ns;
    expected = faulty ? fault_expectation() : 32'h0;
    unbounded = 1'b1;
    register_write(REG_BIST_CMD, 32'h1, -1);
    start = cycle;
    register_read(REG_STATUS, status);
    if (status[4] !== 1'b1 || status[5] !== 1'b0 || status[6] !== 1'b0) begin
      fail($sformatf("STATUS %08h after the BIST start, expected BIST_BUSY set, BIST_DONE and BIST_FAIL clear",
                     status));
    end
    quiet = 1'b1;
    if (during.size() > 0) begin
      ring_send(during, -1);
    end
    reads = 1;
    while (status[5] !== 1'b1) begin
      register_read(REG_STATUS, status);
      reads++;
      if (reads > 1000) begin
        fail($sformatf("BIST_DONE not set after %0d reads of STATUS", reads));
      end
    end
    cycles = cycle - start;
    if (faulty && stuck_until_ns != 0.0 && $realtime >= stuck_until_ns) begin
      fail($sformatf("the SRAM faults end at %0.0f ns, inside a BIST run", stuck_until_ns));
    end
    if (cycles > bist_cycles_max) begin
      bist_cycles_max = cycles;
    end
    note($sformatf("BIST done after %0d core cycles", cycles));
    if (cycles >= BIST_BOUND) begin
      fail($sformatf("BIST took %0d core cycles, the bound is %0d", cycles, BIST_BOUND));
    end
    // March C- over four backgrounds takes 10,240 cycles on a 256-word SRAM,
    // so a run that ends sooner did not test every word
    if (cycles < BIST_MARCH) begin
      fail($sformatf("BIST done after %0d core cycles, sooner than the %0d of one March C- run",
                     cycles, BIST_MARCH));
    end
    if (status[4] !== 1'b0 || status[6] !== (expected != 0)) begin
      fail($sformatf("STATUS %08h at BIST_DONE, expected BIST_BUSY clear and BIST_FAIL %0d",
                     status, expected != 0));
    end
    register_read(REG_BIST_RESULT, data);
    note($sformatf("BIST_RESULT %08h, STATUS %08h", data, status));
    if (data !== expected) begin
      fail($sformatf("BIST_RESULT %08h, expected %08h", data, expected));
    end
    register_check(REG_CONTROL, 32'h1, 32'h0);
  endtask

  // With +readback, the first BIST run with no SRAM fault is followed by a
  // readback of the tables, and then by a core reset and a second run
  task automatic run_bist(logic [8:0] during[$]);
    logic [31:0] expected;
    logic [8:0]  none[$];
    bist_once(during, expected);
    if (readback && !readback_done && expected == 0) begin
      readback_done = 1'b1;
      bist_readback();
      core_reset_assert(0);
      wait_core(30);
      core_reset_release(1'b0);
      register_poll(REG_RING_STATUS, 32'h1, 32'h0, 50);
      bist_once(none, expected);
    end
  endtask

  function automatic void table_frame(logic [7:0] command, logic [79:0] payload, ref logic [8:0] words[$]);
    words.delete();
    words.push_back(9'h100);
    words.push_back({1'b0, command});
    for (int i = 9; i >= 0; i--) begin
      words.push_back({1'b0, payload[8 * i +: 8]});
    end
    words.push_back(9'h000);
    words[12] = {1'b0, frame_check(words)};
  endfunction

  // A lookup key of the bench's own, with one result in every table state
  function automatic int own_key(logic [3:0] vrf, logic [27:0] group, logic [7:0] in_port, logic [17:0] result);
    key_data.push_back({vrf, group, in_port});
    key_first.push_back(segment_state.size());
    key_count.push_back(1);
    segment_state.push_back(0);
    segment_result.push_back(result);
    return key_data.size() - 1;
  endfunction

  // What the ring can read back of the tables that BIST leaves. Lookups show
  // the valid bit of every first-stride entry, and the route entries and leaves
  // that entries and nodes written now point to: a route entry its group index
  // and RPF port, a leaf only its valid bit. The first insert of each level
  // must go into a bucket.
  task automatic bist_readback();
    logic [31:0] data;
    logic [8:0]  words[$];
    logic [9:0]  fs_word;
    logic [63:0] fs_data;
    logic [11:0] fs_entry[$];
    logic [10:0] route_index;
    logic [3:0]  vrf;
    logic [26:0] tag;
    logic [27:0] group;
    logic [7:0]  in_port;
    logic [17:0] result;
    int          prefix_bits;
    bit          written;

    // The operations below move OP_COUNT and LAST_OP, which only a core reset
    // returns to what the case script expects
    register_read(REG_OP_COUNT, data);
    if (data[15:0] !== 16'h0) begin
      fail($sformatf("the table readback needs OP_COUNT at 0, it reads %08h", data));
    end
    register_check(REG_STATUS, 32'hf00, 32'h0);
    register_check(REG_STICKY, 32'hf, 32'h0);

    // First-stride entries in every first-stride SRAM, pointing to route entries
    // in every route SRAM and half
    for (int sram = 0; sram < 4; sram++) begin
      fs_word = {2'(sram), 8'h96};
      for (int lane = 0; lane < 4; lane++) begin
        route_index = {2'(lane), 8'h69 ^ 8'(sram >> 1), 1'(sram)};
        fs_data[16 * lane +: 16] = {1'b1, 4'h0, route_index};
        fs_entry.push_back({fs_word, 2'(lane)});
      end
      table_frame(CMD_FS_WRITE, {6'b0, fs_word, fs_data}, words);
      ring_send(words, -1);
    end
    operation_done(0);

    // A node in each level over 32 leaves that were not written, across the
    // boundary of the two leaf SRAMs. Their VRFs differ from those of the
    // first-stride entries above.
    for (int level = 1; level <= 4; level++) begin
      prefix_bits = 8 + 5 * (level - 1);
      vrf = 4'(2 * level - 1);
      tag = 27'({vrf, 28'($urandom)} >> (28 - prefix_bits));
      table_frame(CMD_NODE_INSERT, {2'(level - 1), tag, 32'hffffffff, 11'd1008, 8'h00}, words);
      ring_send(words, -1);
      operation_done(1);
      for (int stride = 0; stride < 32; stride++) begin
        group = (28'(tag) & ((28'h1 << prefix_bits) - 1)) << (28 - prefix_bits);
        group |= 28'(stride) << (15 - 5 * (level - 1));
        group |= 28'($urandom) & ((28'h1 << (15 - 5 * (level - 1))) - 1);
        explicit_key.push_back(own_key(vrf, group, 8'($urandom), 18'h0));
      end
    end

    // Every first-stride entry
    for (int entry = 0; entry < 4096; entry++) begin
      written = 1'b0;
      foreach (fs_entry[i]) begin
        written |= fs_entry[i] == 12'(entry);
      end
      group = {8'(entry), 20'($urandom)};
      in_port = (entry % 2 == 0) ? 8'h00 : 8'($urandom | 1);
      result = written ? {16'h0, 1'b1, in_port == 8'h00} : 18'h0;
      explicit_key.push_back(own_key(4'(entry >> 8), group, in_port, result));
    end

    register_write(REG_CONTROL, 32'h1, -1);
    quiet = 1'b0;
    drain();
    note($sformatf("table readback: %0d lookups after BIST", 4096 + 4 * 32));
  endtask

  task automatic enable_lookups(int state);
    if (flight_key.size() > 0) begin
      note($sformatf("%0d requests wait in the buffer for LOOKUP_EN", flight_key.size()));
    end
    register_write(REG_CONTROL, 32'h1, state);
    quiet = 1'b0;
    unbounded = 1'b0;
    if (state > state_seen) begin
      state_seen = state;
    end
  endtask

  // Core reset alone, asserted at a seed-dependent point after the last frame
  task automatic core_reset_assert(int variant);
    real delay_ns;
    delay_ns = 1.3 + 2.9 * ((seed * 3 + variant * 5) % 8);
    note($sformatf("core reset %0.1f ns after the last frame", delay_ns));
    #(delay_ns);
    rst_n = 1'b0;
    unbounded = 1'b1;
    repeat (RESET_ACTED) @(posedge clk);
    quiet = 1'b1;
  endtask

  // Released on a falling clock edge, optionally with requests in the six
  // cycles after it. Every release also checks the hold of the core's reset
  // level. The core leaves reset at the second rising edge after rst_n rises
  // and drops its level CORE_HOLD cycles later, and the ring side shows that
  // from the second ring edge after the drop. A read of RING_STATUS whose check
  // byte is taken at the ring edge before must read 1, and one taken at that
  // edge must read 0; successive releases take turns.
  task automatic core_reset_release(bit probe);
    real        decision_ns;
    real        release_ns;
    real        drop_ns;
    real        edge_ns;
    real        sample_ns;
    real        push_ns;
    int         idle_count;
    bit         found;
    bit         expect_set;
    bit         received;
    logic [8:0] idle[$];
    logic [8:0] words[$];

    // Ring free for the read, and a release whose drop lies clear of ring edges
    ring_flush();
    while (read_pending || ring_cycle < ring_last_end + FRAME_SPACING) begin
      @(negedge ring_clk);
    end
    @(posedge clk);
    decision_ns = $realtime;
    found = 1'b0;
    for (int cycles = 10; cycles < 20 && !found; cycles++) begin
      release_ns = decision_ns + period_ns / 2.0 + cycles * period_ns;
      drop_ns = release_ns + period_ns / 2.0 + (1 + CORE_HOLD) * period_ns;
      edge_ns = ring_edge_ns + ring_edge_period_ns * real'($floor((drop_ns - ring_edge_ns) / ring_edge_period_ns) + 1.0);
      found = edge_ns - drop_ns >= EDGE_MARGIN_NS && drop_ns - (edge_ns - ring_edge_period_ns) >= EDGE_MARGIN_NS;
    end
    if (!found) begin
      fail("no core reset release leaves the end of the hold clear of the ring edges");
    end
    expect_set = hold_checks % 2 == 0;
    hold_checks++;
    sample_ns = expect_set ? edge_ns : edge_ns + ring_edge_period_ns;

    // The read goes out behind idle bytes, so that the ring edge after its
    // check byte is driven is the sampling edge
    @(posedge ring_clk);
    push_ns = $realtime;
    idle_count = int'((sample_ns - push_ns) / ring_edge_period_ns) - 4;
    if (idle_count < 0) begin
      fail($sformatf("the RING_STATUS read for the hold check cannot reach ring edge %0.3f ns", sample_ns));
    end
    repeat (idle_count) idle.push_back(9'h000);
    register_read_frame(REG_RING_STATUS, words);
    reply_expected(REG_RING_STATUS);
    ring_push(idle, -1);
    ring_push(words, -1);

    while ($realtime < release_ns - period_ns / 2.0 - 0.001) begin
      @(posedge clk);
    end
    if (probe) begin
      probe_cycles = 6;
    end
    core_release_request = 1'b1;
    @(posedge clk);
    if (rst_n !== 1'b1 || $realtime > release_ns + period_ns / 2.0 + 0.001) begin
      fail($sformatf("rst_n did not rise at %0.3f ns for the hold check", release_ns));
    end
    while (probe_cycles > 0) begin
      @(posedge clk);
    end

    while ($realtime < sample_ns - 0.001) begin
      @(posedge ring_clk);
    end
    if ($realtime > sample_ns + 0.001 || s_ring_in !== words[3]) begin
      fail($sformatf("the check byte of the hold check's read is not on s_ring_in at %0.3f ns", sample_ns));
    end
    ring_last_end = ring_cycle;
    read_finish(received);
    if (!received) begin
      fail("no reply to the RING_STATUS read of the hold check");
    end
    note($sformatf("RING_STATUS reads %0d at %0.1f ns after rst_n rose", reply_data[0], sample_ns - release_ns));
    if (reply_data[0] !== expect_set) begin
      fail($sformatf("RING_STATUS reads %08h at %0.1f ns after rst_n rose, %0s the end of the core's %0d-cycle hold",
                     reply_data, sample_ns - release_ns, expect_set ? "before" : "at", CORE_HOLD));
    end
  endtask

  // Ring reset alone
  task automatic ring_reset_pulse(real delay_ns, int hold);
    #(delay_ns);
    ring_rst_n = 1'b0;
    repeat (hold) @(posedge ring_clk);
    ring_release_request = 1'b1;
    while (ring_release_request) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic ring_reset_in_frame(int variant, logic [8:0] words[$]);
    longint base;
    int     cut;
    cut = 2 + (seed * 3 + variant) % (words.size() - 3);
    ring_flush();
    base = ring_words_queued;
    ring_cut_allowed = 1'b1;
    ring_push(words, -1);
    while (ring_words_sent < base + cut) begin
      @(negedge ring_clk);
    end
    note($sformatf("ring reset after byte %0d of frame%s", cut, words_text(words)));
    ring_reset_pulse(ring_period_ns * 0.37, 6);
    ring_flush();
    repeat (8) @(negedge ring_clk);
    ring_cut_allowed = 1'b0;
  endtask

  task automatic ring_reset_after_operation(int variant, int tag, logic [8:0] words[$]);
    real delay_ns;
    delay_ns = 0.9 + 3.3 * ((seed * 5 + variant * 3) % 8);
    ring_send(words, tag);
    note($sformatf("ring reset %0.1f ns after frame%s", delay_ns, words_text(words)));
    ring_cut_allowed = 1'b1;
    ring_reset_pulse(delay_ns, 6);
    repeat (8) @(negedge ring_clk);
    ring_cut_allowed = 1'b0;
  endtask

  task automatic ring_reset_during_read(int variant, logic [7:0] address);
    real delay_ns;
    bit  received;
    delay_ns = 0.9 + 4.1 * ((seed * 7 + variant) % 8);
    read_start(address);
    note($sformatf("ring reset %0.1f ns after the read of register %02h", delay_ns, address));
    ring_cut_allowed = 1'b1;
    fork
      ring_reset_pulse(delay_ns, 6);
      read_finish(received);
    join
    ring_cut_allowed = 1'b0;
    note(received ? "the read was answered before the reset" : "the read was lost in the reset");
  endtask

  // Core reset while a read crosses: a reply may still come, and it must be whole
  task automatic core_reset_during_read(int variant, logic [7:0] address);
    bit received;
    read_start(address);
    core_reset_assert(variant);
    read_finish(received);
    note(received ? "the read was answered before the reset" : "the read was lost in the reset");
  endtask

  // A frame whose first byte is driven in the given ring cycle after ring_rst_n rises
  task automatic ring_reset_then_frame(int offset, int tag, logic [8:0] words[$]);
    logic [8:0] idle[$];
    ring_flush();
    ring_cut_allowed = 1'b1;
    ring_rst_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    repeat (offset - 1) idle.push_back(9'h000);
    ring_push(idle, -1);
    ring_push(words, tag);
    ring_release_request = 1'b1;
    ring_flush();
    ring_last_end = ring_cycle;
    repeat (4) @(negedge ring_clk);
    ring_cut_allowed = 1'b0;
    note($sformatf("frame%s from ring cycle %0d after the ring reset", words_text(words), offset));
  endtask

  // A frame sent while the engine sends a read reply is lost
  task automatic reply_collision(logic [7:0] address, logic [31:0] mask, logic [31:0] value,
                                 logic [8:0] words[$]);
    bit     received;
    longint sent;
    read_start(address);
    sent = ring_cycle;
    while (!reply_started) begin
      @(posedge ring_clk);
      if (ring_cycle > sent + REPLY_WAIT) begin
        fail($sformatf("no reply to the read of register %02h", address));
      end
    end
    ring_push(words, -1);
    read_finish(received);
    ring_flush();
    if (!received) begin
      fail($sformatf("no reply to the read of register %02h", address));
    end
    if ((reply_data & mask) !== value) begin
      fail($sformatf("register %02h reads %08h, expected %08h under mask %08h",
                     address, reply_data, value, mask));
    end
  endtask

  // A register read GAP idle bytes behind a frame for the same engine. Only
  // the first frame keeps the usual spacing from what went before.
  task automatic read_behind(int gap, logic [7:0] address, logic [8:0] words[$], output bit received);
    logic [8:0] idle[$];
    logic [8:0] read[$];
    register_read_frame(address, read);
    repeat (gap) idle.push_back(9'h000);
    ring_flush();
    while (ring_cycle + words.size() < ring_last_end + FRAME_SPACING) begin
      @(negedge ring_clk);
    end
    reply_expected(address);
    ring_push(words, -1);
    ring_push(idle, -1);
    ring_push(read, -1);
    ring_flush();
    ring_last_end = ring_cycle;
    read_finish(received);
  endtask

  // The read's check byte comes too soon after the frame's, so the engine must drop it
  task automatic read_behind_dropped(int gap, logic [7:0] address, logic [8:0] words[$]);
    bit received;
    read_behind(gap, address, words, received);
    if (received) begin
      fail($sformatf("read of register %02h %0d idle bytes behind frame%s answered with %08h in ring cycle %0d (%0d after its last byte)",
                     address, gap, words_text(words), reply_data, reply_start_ring_cycle,
                     reply_start_ring_cycle - ring_last_end));
    end
  endtask

  // Frames sent COUNT times over with GAP idle bytes after each, then the wait that a read needs
  task automatic ring_burst(int count, int gap, logic [8:0] words[$]);
    logic [8:0] idle[$];
    repeat (gap) idle.push_back(9'h000);
    ring_flush();
    while (ring_cycle + words.size() < ring_last_end + FRAME_SPACING) begin
      @(negedge ring_clk);
    end
    repeat (count) begin
      ring_push(words, -1);
      ring_push(idle, -1);
    end
    ring_flush();
    ring_last_end = ring_cycle;
    repeat (REPLY_WAIT) @(posedge ring_clk);
  endtask

  // Script reading
  function automatic bit blank(byte character);
    return character == 8'h20 || character == 8'h09 || character == 8'h0a || character == 8'h0d;
  endfunction

  function automatic void split(string line, ref string tokens[$]);
    int start;
    tokens.delete();
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || blank(line[i])) begin
        if (start >= 0) begin
          tokens.push_back(line.substr(start, i - 1));
        end
        start = -1;
      end else if (start < 0) begin
        start = i;
      end
    end
  endfunction

  function automatic logic [63:0] hex(string token);
    logic [63:0] value;
    if ($sscanf(token, "%h", value) != 1) begin
      fail($sformatf("bad number %s in the case script", token));
    end
    return value;
  endfunction

  // atoi() takes no sign on every simulator
  function automatic int number(string token);
    if (token.len() > 1 && token[0] == 8'h2d) begin
      return -token.substr(1, token.len() - 1).atoi();
    end
    return token.atoi();
  endfunction

  function automatic void words_from(string tokens[$], int first, ref logic [8:0] words[$]);
    words.delete();
    for (int i = first; i < tokens.size(); i++) begin
      words.push_back(9'(hex(tokens[i])));
    end
  endfunction

  function automatic void check_words(logic [8:0] words[$]);
    int length;
    length = (words.size() > 1) ? frame_length(words[1][7:0]) : 0;
    if (length != words.size() || words[0][8] !== 1'b1 || words[length - 1][7:0] !== frame_check(words)) begin
      fail($sformatf("case script frame%s is not a whole frame with a good check byte", words_text(words)));
    end
  endfunction

  // Case script commands, one a line. Addresses, data and words are hex, key
  // numbers, states and counts decimal.
  //   key ID DATA S R [S R ...]   request bits [55:16] and result bits [17:0] from state S on
  //   q ID ..., traffic FIRST LAST, traffic off, drain, credits N, overrun
  //   op S WORDS                  an operation frame that makes table state S
  //   frame, raw WORDS, rawop S WORDS / FRAME, pass WORDS / PASSED
  //   write A D, read A MASK V, range A MASK LOW HIGH, poll A MASK V TRIES, noreply A, show A
  //   done CODE                   STATUS polled until OP_BUSY is low, then LAST_OP checked
  //   bist [WORDS], fault_end, enable S, floor S, quiet on|off, wait N, limit N
  //   measure on|off, latency on|off, figure NAME, note TEXT
  //   core_reset_assert V, core_reset_read V A, core_reset_release PROBE, ring_reset V
  //   ring_reset_frame V WORDS, ring_reset_op V S WORDS, ring_reset_read V A,
  //   ring_reset_then OFFSET S WORDS, collide A MASK V WORDS
  //   behind GAP A MASK V WORDS, behind_dropped GAP A WORDS, burst COUNT GAP WORDS
  task automatic run_line(string line, int line_number);
    string       tokens[$];
    string       command;
    logic [8:0]  words[$];
    logic [8:0]  expected[$];
    logic [31:0] data;
    int          marker;
    int          key;
    bit          received;

    split(line, tokens);
    if (tokens.size() == 0 || tokens[0][0] == 8'h23) begin
      return;
    end
    command = tokens[0];
    if (script_trace && command != "key") begin
      note($sformatf("line %0d: %s (credits %0d, in flight %0d)", line_number,
                     line.substr(0, (line.len() > 60 ? 60 : line.len()) - 2), credits, flight_key.size()));
    end

    if (command == "key") begin
      key = number(tokens[1]);
      if (key != key_data.size() || tokens.size() < 5 || tokens.size() % 2 != 1) begin
        fail($sformatf("bad key line %0d", line_number));
      end
      key_data.push_back(40'(hex(tokens[2])));
      key_first.push_back(segment_state.size());
      key_count.push_back((tokens.size() - 3) / 2);
      for (int i = 3; i < tokens.size(); i += 2) begin
        segment_state.push_back(number(tokens[i]));
        segment_result.push_back(18'(hex(tokens[i + 1])));
      end
    end else if (command == "limit") begin
      cycle_limit = longint'(number(tokens[1]));
    end else if (command == "q") begin
      for (int i = 1; i < tokens.size(); i++) begin
        explicit_key.push_back(number(tokens[i]));
      end
    end else if (command == "overrun") begin
      overrun_pending++;
      while (overrun_pending > 0) begin
        @(posedge clk);
      end
    end else if (command == "traffic") begin
      if (tokens[1] == "off") begin
        traffic_on = 1'b0;
      end else begin
        traffic_first = number(tokens[1]);
        traffic_last = number(tokens[2]);
        traffic_on = 1'b1;
      end
    end else if (command == "drain") begin
      drain();
    end else if (command == "credits") begin
      wait_core(40);
      if (credits != number(tokens[1])) begin
        fail($sformatf("the parser holds %0d credits, expected %0d", credits, number(tokens[1])));
      end
    end else if (command == "floor") begin
      if (number(tokens[1]) > state_seen) begin
        state_seen = number(tokens[1]);
      end
    end else if (command == "quiet") begin
      quiet = (tokens[1] == "on");
      unbounded = quiet;
    end else if (command == "op") begin
      words_from(tokens, 2, words);
      check_words(words);
      ring_send(words, number(tokens[1]));
    end else if (command == "frame") begin
      words_from(tokens, 1, words);
      check_words(words);
      ring_send(words, -1);
    end else if (command == "rawop") begin
      marker = -1;
      foreach (tokens[i]) begin
        if (tokens[i] == "/") begin
          marker = i;
        end
      end
      words.delete();
      for (int i = 2; i < marker; i++) begin
        words.push_back(9'(hex(tokens[i])));
      end
      words_from(tokens, marker + 1, expected);
      check_words(expected);
      ring_flush();
      ring_push(words, -1);
      ring_push(expected, number(tokens[1]));
      ring_flush();
      ring_last_end = ring_cycle;
    end else if (command == "raw") begin
      words_from(tokens, 1, words);
      ring_send(words, -1);
    end else if (command == "pass") begin
      marker = -1;
      foreach (tokens[i]) begin
        if (tokens[i] == "/") begin
          marker = i;
        end
      end
      words.delete();
      for (int i = 1; i < marker; i++) begin
        words.push_back(9'(hex(tokens[i])));
      end
      words_from(tokens, marker + 1, expected);
      foreach (expected[i]) begin
        forward_words.push_back(expected[i]);
      end
      forward_lengths.push_back(expected.size());
      ring_send(words, -1);
      repeat (4) @(negedge ring_clk);
      if (forward_lengths.size() != 0) begin
        fail($sformatf("frame%s was not passed on", words_text(words)));
      end
    end else if (command == "write") begin
      register_write(8'(hex(tokens[1])), 32'(hex(tokens[2])), -1);
    end else if (command == "read") begin
      register_check(8'(hex(tokens[1])), 32'(hex(tokens[2])), 32'(hex(tokens[3])));
    end else if (command == "range") begin
      register_read(8'(hex(tokens[1])), data);
      data &= 32'(hex(tokens[2]));
      if (data < 32'(hex(tokens[3])) || data > 32'(hex(tokens[4]))) begin
        fail($sformatf("register %s reads %08h under mask %s, expected %s to %s",
                       tokens[1], data, tokens[2], tokens[3], tokens[4]));
      end
    end else if (command == "show") begin
      register_read(8'(hex(tokens[1])), data);
      note($sformatf("register %s reads %08h", tokens[1], data));
    end else if (command == "noreply") begin
      read_start(8'(hex(tokens[1])));
      read_pending = 1'b0;
      repeat (REPLY_WAIT) @(posedge ring_clk);
    end else if (command == "poll") begin
      register_poll(8'(hex(tokens[1])), 32'(hex(tokens[2])), 32'(hex(tokens[3])), number(tokens[4]));
    end else if (command == "wait") begin
      wait_core(number(tokens[1]));
    end else if (command == "done") begin
      operation_done(number(tokens[1]));
    end else if (command == "fault_end") begin
      while (stuck_until_ns != 0.0 && $realtime < stuck_until_ns) begin
        @(posedge clk);
      end
    end else if (command == "bist") begin
      words_from(tokens, 1, words);
      if (words.size() > 0) begin
        check_words(words);
      end
      run_bist(words);
    end else if (command == "enable") begin
      enable_lookups(number(tokens[1]));
    end else if (command == "measure") begin
      if (tokens[1] == "on") begin
        measure_results = 0;
        measure_cycles = 0;
        measuring = 1'b1;
        measure_start_ns = $realtime;
      end else begin
        measuring = 1'b0;
        note($sformatf("measured %0d cycles from %0.0f ns to %0.0f ns", measure_cycles,
                       measure_start_ns, $realtime));
      end
    end else if (command == "latency") begin
      latency_mode = (tokens[1] == "on");
    end else if (command == "figure") begin
      if (tokens[1] == "lookups_per_kcycle") begin
        if (measure_cycles < 2000) begin
          fail($sformatf("measurement window of %0d cycles is too short", measure_cycles));
        end
        $display("FIGURE lookups_per_kcycle %0.1f", 1000.0 * real'(measure_results) / real'(measure_cycles));
      end else if (tokens[1] == "lookup_latency_cycles") begin
        if (latency_count == 0) begin
          fail("no latency was measured");
        end
        $display("FIGURE lookup_latency_cycles %0d", latency_max);
        if (latency_max > LATENCY_BOUND) begin
          fail($sformatf("latency %0d cycles over the bound of %0d", latency_max, LATENCY_BOUND));
        end
      end else if (tokens[1] == "bist_cycles") begin
        if (bist_cycles_max == 0) begin
          fail("no BIST run was measured");
        end
        $display("FIGURE bist_cycles %0d", bist_cycles_max);
      end else begin
        fail($sformatf("unknown figure %s", tokens[1]));
      end
    end else if (command == "core_reset_assert") begin
      core_reset_assert(number(tokens[1]));
    end else if (command == "core_reset_read") begin
      core_reset_during_read(number(tokens[1]), 8'(hex(tokens[2])));
    end else if (command == "core_reset_release") begin
      core_reset_release(number(tokens[1]) != 0);
    end else if (command == "ring_reset") begin
      ring_reset_pulse(0.7 + 1.9 * ((seed + number(tokens[1])) % 5), 6);
      repeat (4) @(negedge ring_clk);
    end else if (command == "ring_reset_frame") begin
      words_from(tokens, 2, words);
      ring_reset_in_frame(number(tokens[1]), words);
    end else if (command == "ring_reset_op") begin
      words_from(tokens, 3, words);
      check_words(words);
      ring_reset_after_operation(number(tokens[1]), number(tokens[2]), words);
    end else if (command == "ring_reset_read") begin
      ring_reset_during_read(number(tokens[1]), 8'(hex(tokens[2])));
    end else if (command == "ring_reset_then") begin
      words_from(tokens, 3, words);
      check_words(words);
      ring_reset_then_frame(number(tokens[1]), number(tokens[2]), words);
    end else if (command == "collide") begin
      words_from(tokens, 4, words);
      check_words(words);
      reply_collision(8'(hex(tokens[1])), 32'(hex(tokens[2])), 32'(hex(tokens[3])), words);
    end else if (command == "behind") begin
      words_from(tokens, 5, words);
      check_words(words);
      read_behind(number(tokens[1]), 8'(hex(tokens[2])), words, received);
      if (!received) begin
        fail($sformatf("no reply to the read of register %s %s idle bytes behind frame%s",
                       tokens[2], tokens[1], words_text(words)));
      end
      if ((reply_data & 32'(hex(tokens[3]))) !== 32'(hex(tokens[4]))) begin
        fail($sformatf("register %s reads %08h %s idle bytes behind frame%s, expected %s under mask %s",
                       tokens[2], reply_data, tokens[1], words_text(words), tokens[4], tokens[3]));
      end
    end else if (command == "behind_dropped") begin
      words_from(tokens, 3, words);
      check_words(words);
      read_behind_dropped(number(tokens[1]), 8'(hex(tokens[2])), words);
    end else if (command == "burst") begin
      words_from(tokens, 3, words);
      ring_burst(number(tokens[1]), number(tokens[2]), words);
    end else if (command == "note") begin
      note(line.substr(5, line.len() - 1));
    end else begin
      fail($sformatf("unknown command %s in line %0d of the case script", command, line_number));
    end
  endtask

  task automatic run_script(string path);
    int    file;
    string line;
    int    line_number;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open the case script %s", path));
    end
    line_number = 0;
    while (!$feof(file) && !failed) begin
      line = "";
      if ($fgets(line, file) == 0) begin
        break;
      end
      line_number++;
      run_line(line, line_number);
    end
    $fclose(file);
  endtask

  // Run
  initial begin
    string path;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    period_ns = 0.8;
    void'($value$plusargs("period_ns=%f", period_ns));
    // A slight drift moves the ring edges across the core cycle during a run
    ring_period_ns = 4.0 + 0.0007 * real'(1 + seed % 3);
    ring_offset_ns = 0.173 + 0.311 * real'(seed % 11);
    cycle_limit = 400000;
    stuck_until_ns = 0.0;
    void'($value$plusargs("stuck_until_ns=%f", stuck_until_ns));
    ring_trace = $test$plusargs("ring_trace");
    readback = $test$plusargs("readback");
    script_trace = $test$plusargs("script_trace");
    void'($urandom(seed));

    failed = 1'b0;
    cycle = 0;
    ring_cycle = 0;
    core_reset_count = 0;
    ring_reset_count = 0;
    core_judge = 1'b0;
    ring_judge = 1'b0;
    credits = 0;
    traffic_on = 1'b0;
    overrun_pending = 0;
    probe_cycles = 0;
    core_release_request = 1'b0;
    ring_release_request = 1'b0;
    measuring = 1'b0;
    measure_results = 0;
    measure_cycles = 0;
    latency_mode = 1'b0;
    latency_max = 0;
    latency_count = 0;
    results_total = 0;
    bist_cycles_max = 0;
    reply_delay_max = 0;
    read_pending = 1'b0;
    reply_started = 1'b0;
    reply_done = 1'b0;
    ring_cut_allowed = 1'b0;
    ring_last_end = 0;
    ring_edge_ns = 0.0;
    ring_edge_period_ns = 0.0;
    hold_checks = 0;
    readback_done = 1'b0;
    out_length = 0;
    next_handle = 16'(seed * 4099);
    state_started = 0;
    state_seen = 0;
    unbounded = 1'b1;
    quiet = 1'b1;
    ring_words_queued = 0;
    ring_words_sent = 0;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    w_req_valid = 1'b0;
    w_req_data = '0;
    s_ring_in = 9'h000;
    scan_en = 1'b0;
    scan_in = '0;

    fork
      run_core_clock();
      run_ring_clock();
    join_none

    // Both resets from power-up, the core released last
    repeat (8) @(posedge ring_clk);
    ring_release_request = 1'b1;
    repeat (4) @(posedge ring_clk);
    core_release_request = 1'b1;
    wait_core(24);

    path = {"tests/cases/", test_name, ".txt"};
    run_script(path);
    drain();
    if (readback && !readback_done) begin
      fail("+readback needs a BIST run with no SRAM fault, and the case script has none");
    end
    if (!failed) begin
      note($sformatf("%0d results checked, longest reply delay %0d ring cycles", results_total, reply_delay_max));
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
