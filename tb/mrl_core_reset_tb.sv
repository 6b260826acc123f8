`timescale 1ns/1ps

// Core reset sweep: short core resets around one register transfer on the ring
module mrl_core_reset_tb;

  localparam real RING_PERIOD_NS = 4.0;
  localparam real RING_OFFSET_NS = 0.8;
  localparam int PERIODS = 2;
  localparam real PERIOD_LIST_NS[PERIODS] = '{0.8, 0.75};
  localparam int KINDS = 2;
  localparam int KIND_READ = 0;
  localparam int KIND_WRITE = 1;
  localparam int SHORTEST_RESET = 4;
  localparam int LONGEST_RESET = 12;
  localparam int FIRST_OFFSET = -2;
  localparam int LAST_OFFSET = 8;
  localparam int POWER_UP_RING_CYCLES = 6;
  localparam int REPLY_BOUND = 24;
  localparam int REPLY_WAIT = 256;
  localparam int FRAME_GAP = 8;
  localparam int STATUS_POLLS = 16;
  localparam real TIME_LIMIT_NS = 4.0e6;

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_RING_STATUS = 8'h40;
  localparam logic [7:0] REG_CORE_DROPS = 8'h42;
  localparam logic [31:0] ID_VALUE = 32'h4D524C01;

  localparam int TAG_NONE = 0;
  localparam int TAG_CHECK = 1;
  localparam int TAG_SWEPT = 2;

  // Failure classes
  localparam int CLASSES = 4;
  localparam int CLASS_HANG = 0;
  localparam int CLASS_LOST = 1;
  localparam int CLASS_ACTED = 2;
  localparam int CLASS_OTHER = 3;

  // Outcomes of the swept transfer. The edge case is a read that was
  // answered and counted too, or a write that acted before the reset.
  localparam int OUTCOMES = 3;
  localparam int CARRIED = 0;
  localparam int EDGE_CASE = 1;
  localparam int DROPPED = 2;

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

  // Clocks. The core period changes only while both resets are held.
  real period_ns = PERIOD_LIST_NS[0];

  initial begin
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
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

  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  function automatic longint period_ps();
    return longint'(period_ns * 1000.0);
  endfunction

  function automatic longint ring_period_ps();
    return longint'(RING_PERIOD_NS * 1000.0);
  endfunction

  // Point state
  string  point_fault;
  int     point_messages;
  bit     point_classes[CLASSES];
  bit     point_stopped;
  bit     trace;

  // A fault of the transfer's outcome lets the checks after it go on. A
  // point keeps its first three messages.
  function automatic void fault(int fault_class, string message);
    if (point_messages < 3) begin
      point_fault = point_fault == "" ? message : {point_fault, "; ", message};
    end
    point_messages++;
    point_classes[fault_class] = 1'b1;
    if (fault_class == CLASS_HANG || fault_class == CLASS_OTHER) begin
      point_stopped = 1'b1;
    end
  endfunction

  // Core edges and the reset pulse
  longint core_edge_ps;
  bit     pulse_watch;
  int     low_edges;
  longint first_low_ps;
  longint pulse_fall_ps;
  int     pulse_cycles;
  bit     pulse_done;
  event   pulse_start;

  always @(posedge clk) begin
    core_edge_ps = now_ps();
    if (pulse_watch && rst_n === 1'b0) begin
      if (low_edges == 0) begin
        first_low_ps = core_edge_ps;
      end
      low_edges++;
    end
  end

  initial begin
    forever begin
      @(pulse_start);
      #(real'(pulse_fall_ps - now_ps()) / 1000.0);
      rst_n = 1'b0;
      #(real'(pulse_cycles) * period_ns);
      rst_n = 1'b1;
      pulse_done = 1'b1;
    end
  end

  // Ring master: one word per ring cycle from the queue, idle bytes otherwise
  logic [8:0] ring_queue[$];
  int         ring_tags[$];
  longint     ring_cycle;
  longint     check_cycle;
  bit         swept_next;
  longint     swept_sample_ps;
  logic [8:0] swept_sample_word;
  event       ring_tick;

  always @(negedge ring_clk) begin
    int tag;
    if (ring_queue.size() > 0) begin
      s_ring_in <= ring_queue.pop_front();
      tag = ring_tags.pop_front();
      if (tag != TAG_NONE) begin
        check_cycle = ring_cycle + 1;
      end
      swept_next = tag == TAG_SWEPT;
    end else begin
      s_ring_in <= 9'h000;
      swept_next = 1'b0;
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

  // Frames for engine 0, with the check byte appended
  function automatic void read_frame(logic [7:0] address, ref logic [7:0] bytes[$]);
    bytes = '{8'h00, 8'h02, address};
    bytes.push_back(frame_check(bytes));
  endfunction

  function automatic void write_frame(logic [7:0] address, logic [31:0] data, ref logic [7:0] bytes[$]);
    bytes = '{8'h00, 8'h01, address, data[31:24], data[23:16], data[15:8], data[7:0]};
    bytes.push_back(frame_check(bytes));
  endfunction

  function automatic void push_words(int idle, logic [7:0] bytes[$], int check_tag);
    repeat (idle) begin
      ring_queue.push_back(9'h000);
      ring_tags.push_back(TAG_NONE);
    end
    for (int i = 0; i < bytes.size(); i++) begin
      ring_queue.push_back({i == 0, bytes[i]});
      ring_tags.push_back(i == bytes.size() - 1 ? check_tag : TAG_NONE);
    end
  endfunction

  task automatic wait_ring(int cycles);
    repeat (cycles) @(ring_tick);
  endtask

  task automatic ring_drain();
    while (ring_queue.size() > 0) begin
      @(ring_tick);
    end
    @(ring_tick);
  endtask

  // Reply monitor. Engine 0 takes every frame that the bench sends, so only
  // read replies may leave it.
  logic [8:0]  out_words[$];
  longint      out_first_cycle;
  bit          read_pending;
  logic [7:0]  read_address;
  bit          reply_seen;
  logic [31:0] reply_data;
  longint      reply_leave_cycle;
  bit          watching;

  task automatic reply_finished();
    logic [7:0] bytes[$];
    logic [7:0] address;
    for (int i = 0; i < 7; i++) begin
      bytes.push_back(out_words[i][7:0]);
    end
    address = out_words[2][7:0];
    if (out_words[0][8:7] !== 2'b11 || out_words[1] !== 9'h082 || out_words[7] !== {1'b0, frame_check(bytes)}) begin
      fault(CLASS_OTHER, $sformatf("malformed reply %03h %03h %03h ... %03h", out_words[0], out_words[1],
                                   out_words[2], out_words[7]));
    end else if (!read_pending || reply_seen) begin
      fault(CLASS_OTHER, $sformatf("reply from register %02h with no read outstanding", address));
    end else if (address !== read_address) begin
      fault(CLASS_OTHER, $sformatf("reply from register %02h to a read of %02h", address, read_address));
    end else begin
      reply_seen = 1'b1;
      reply_data = {out_words[3][7:0], out_words[4][7:0], out_words[5][7:0], out_words[6][7:0]};
      reply_leave_cycle = out_first_cycle - 1;
    end
    out_words.delete();
  endtask

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (swept_next) begin
      swept_sample_ps = now_ps();
      swept_sample_word = s_ring_in;
      swept_next = 1'b0;
    end
    if (watching) begin
      if ($isunknown(s_ring_out)) begin
        fault(CLASS_OTHER, $sformatf("s_ring_out unknown (%03h)", s_ring_out));
      end else if (s_ring_out[8]) begin
        if (out_words.size() > 0) begin
          fault(CLASS_OTHER, "a reply on s_ring_out was cut short");
        end
        if (!s_ring_out[7]) begin
          fault(CLASS_OTHER, $sformatf("engine 0 sent a frame other than a reply (%03h)", s_ring_out));
        end
        out_words = '{s_ring_out};
        out_first_cycle = ring_cycle;
      end else if (out_words.size() > 0) begin
        out_words.push_back(s_ring_out);
        if (out_words.size() == 8) begin
          reply_finished();
        end
      end else if (s_ring_out !== 9'h000) begin
        fault(CLASS_OTHER, $sformatf("s_ring_out carries %03h outside a frame", s_ring_out));
      end
    end
    -> ring_tick;
  end

  // A read waits for its reply, or REPLY_WAIT ring cycles from its check
  // byte. Delays count from the edge that samples the check byte to the
  // edge that drives the reply's first byte.
  task automatic await_reply(output bit answered, output logic [31:0] data, output int delay);
    while (check_cycle < 0 || ring_cycle < check_cycle) begin
      @(ring_tick);
    end
    while (!reply_seen && ring_cycle < check_cycle + REPLY_WAIT) begin
      @(ring_tick);
    end
    answered = reply_seen;
    data = reply_data;
    delay = answered ? int'(reply_leave_cycle - check_cycle) : -1;
    read_pending = 1'b0;
    reply_seen = 1'b0;
  endtask

  function automatic void expect_read(logic [7:0] address);
    read_pending = 1'b1;
    read_address = address;
    reply_seen = 1'b0;
    check_cycle = -1;
  endfunction

  int reply_delay_max;

  // A read that must be answered within REPLY_BOUND ring cycles
  task automatic read_register(logic [7:0] address, int fault_class, output bit answered, output logic [31:0] data);
    logic [7:0] bytes[$];
    int         delay;
    ring_drain();
    read_frame(address, bytes);
    expect_read(address);
    push_words(FRAME_GAP, bytes, TAG_CHECK);
    await_reply(answered, data, delay);
    if (!answered) begin
      fault(fault_class, $sformatf("read of register %02h%s not answered within %0d ring cycles", address,
                                   fault_class == CLASS_HANG ? " after RING_STATUS read 0" : "", REPLY_WAIT));
    end else if (delay > REPLY_BOUND) begin
      fault(fault_class, $sformatf("read of register %02h%s answered after %0d ring cycles", address,
                                   fault_class == CLASS_HANG ? " after RING_STATUS read 0" : "", delay));
      answered = 1'b0;
    end else if (delay > reply_delay_max) begin
      reply_delay_max = delay;
    end
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    logic [7:0] bytes[$];
    ring_drain();
    write_frame(address, data, bytes);
    check_cycle = -1;
    push_words(FRAME_GAP, bytes, TAG_CHECK);
    while (check_cycle < 0 || ring_cycle < check_cycle) begin
      @(ring_tick);
    end
  endtask

  // RING_STATUS until it reads 0
  task automatic wait_core_seen(string when);
    bit          answered;
    logic [31:0] value;
    value = 32'h1;
    for (int poll = 0; poll < STATUS_POLLS && value[0] !== 1'b0; poll++) begin
      read_register(REG_RING_STATUS, CLASS_OTHER, answered, value);
      if (!answered) begin
        return;
      end
    end
    if (value[0] !== 1'b0) begin
      fault(CLASS_OTHER, $sformatf("RING_STATUS still %08h after %0d reads %s", value, STATUS_POLLS, when));
    end
  endtask

  // Clean start: both resets held for POWER_UP_RING_CYCLES ring cycles, the
  // ring released first, then the engine must answer and have dropped nothing
  task automatic bring_up();
    bit          answered;
    logic [31:0] value;
    ring_drain();
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    wait_ring(POWER_UP_RING_CYCLES);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_ring(2);
    wait_core_seen("after the clean start");
    if (point_stopped) begin
      return;
    end
    read_register(REG_ID, CLASS_OTHER, answered, value);
    if (answered && value !== ID_VALUE) begin
      fault(CLASS_OTHER, $sformatf("ID reads %08h after the clean start", value));
    end
    if (point_stopped) begin
      return;
    end
    read_register(REG_CORE_DROPS, CLASS_OTHER, answered, value);
    if (answered && value[7:0] !== 8'h00) begin
      fault(CLASS_OTHER, $sformatf("CORE_DROPS reads %08h after the clean start", value));
    end
  endtask

  // Sweep results
  int    points_run;
  int    points_failed;
  int    messages;
  int    message_limit;
  int    class_count[CLASSES];
  int    outcome_count[PERIODS][KINDS][OUTCOMES];
  int    kind_failed[PERIODS][KINDS];
  int    kind_run[PERIODS][KINDS];
  string kind_name[KINDS];
  bit    aborted;

  function automatic string signed_ns(longint value_ps);
    return $sformatf("%s%0.3f", value_ps < 0 ? "-" : "+", real'(value_ps < 0 ? -value_ps : value_ps) / 1000.0);
  endfunction

  function automatic string point_name(int kind, int length, int offset);
    return $sformatf("%s at %0.2f ns, reset %0d cycles, offset %0d", kind_name[kind], period_ns, length, offset);
  endfunction

  // Placement. R is the ring edge that samples the transfer's check byte and
  // C0 the last core edge at or before R. At offset d the first core edge
  // that samples rst_n low is d core periods before C0 (d = -2 is two edges
  // after C0, d = 8 eight before it). rst_n falls and rises half a core
  // period before a rising edge, so exactly LENGTH edges sample it low.
  task automatic run_point(int period_index, int kind, int length, int offset);
    logic [7:0]  bytes[$];
    longint      start_ps;
    longint      sample_ps;
    longint      core_before_ps;
    longint      phase_ps;
    longint      best_phase_ps;
    longint      planned_sample_ps;
    longint      planned_low_ps;
    int          idle;
    bit          answered;
    bit          swept_answered;
    logic [31:0] value;
    int          delay;
    int          drops;
    bit          lookup_enabled;
    int          outcome;

    point_fault = "";
    point_messages = 0;
    point_stopped = 1'b0;
    outcome = -1;
    for (int c = 0; c < CLASSES; c++) begin
      point_classes[c] = 1'b0;
    end
    bring_up();
    if (point_stopped) begin
      point_fault = {"clean start failed: ", point_fault};
      aborted = 1'b1;
    end

    // Transfer and reset pulse
    if (!point_stopped) begin
      if (kind == KIND_READ) begin
        read_frame(REG_ID, bytes);
      end else begin
        write_frame(REG_CONTROL, 32'h1, bytes);
      end
      ring_drain();
      start_ps = now_ps();
      idle = -1;
      best_phase_ps = 0;
      for (int gap = FRAME_GAP; gap < FRAME_GAP + 8; gap++) begin
        sample_ps = start_ps + longint'(gap + bytes.size()) * ring_period_ps();
        core_before_ps = core_edge_ps + ((sample_ps - core_edge_ps) / period_ps()) * period_ps();
        phase_ps = sample_ps - core_before_ps;
        if (idle < 0 || (phase_ps - period_ps() / 2) ** 2 < (best_phase_ps - period_ps() / 2) ** 2) begin
          idle = gap;
          best_phase_ps = phase_ps;
          planned_sample_ps = sample_ps;
          planned_low_ps = core_before_ps - longint'(offset) * period_ps();
        end
      end
      pulse_fall_ps = planned_low_ps - period_ps() / 2;
      pulse_cycles = length;
      pulse_done = 1'b0;
      low_edges = 0;
      pulse_watch = 1'b1;
      if (kind == KIND_READ) begin
        expect_read(REG_ID);
      end else begin
        check_cycle = -1;
      end
      push_words(idle, bytes, TAG_SWEPT);
      -> pulse_start;
      if (trace || (length == SHORTEST_RESET && kind == KIND_READ)) begin
        $display("  %0.2f ns, offset %2d: R at %0.3f ns, C0 at R%s, rst_n falls at R%s and rises at R%s, low at %0d edges from R%s",
                 period_ns, offset, real'(planned_sample_ps) / 1000.0, signed_ns(-best_phase_ps),
                 signed_ns(pulse_fall_ps - planned_sample_ps),
                 signed_ns(pulse_fall_ps + longint'(length) * period_ps() - planned_sample_ps), length,
                 signed_ns(planned_low_ps - planned_sample_ps));
      end

      // The master's wait for a reply, or for the end of the pulse
      if (kind == KIND_READ) begin
        await_reply(swept_answered, value, delay);
        if (swept_answered && value !== ID_VALUE) begin
          fault(CLASS_OTHER, $sformatf("the swept read of ID gave %08h", value));
        end
      end else begin
        while (check_cycle < 0 || ring_cycle < check_cycle) begin
          @(ring_tick);
        end
      end
      while (!pulse_done) begin
        @(ring_tick);
      end
      pulse_watch = 1'b0;
      if (swept_sample_ps != planned_sample_ps || swept_sample_word !== {1'b0, bytes[bytes.size() - 1]} ||
          low_edges != length || first_low_ps != planned_low_ps) begin
        fault(CLASS_OTHER, $sformatf("placement missed: check byte at %0d ps (planned %0d), %0d low edges from %0d ps (planned %0d)",
                                     swept_sample_ps, planned_sample_ps, low_edges, first_low_ps, planned_low_ps));
      end
      wait_ring(2);
    end

    // Bring-up after the reset
    if (!point_stopped) begin
      wait_core_seen("after the reset");
    end
    if (!point_stopped) begin
      read_register(REG_CORE_DROPS, CLASS_OTHER, answered, value);
      drops = value[7:0];
      if (answered && drops > 1) begin
        fault(CLASS_OTHER, $sformatf("CORE_DROPS reads %0d after a single transfer", drops));
      end
    end
    if (!point_stopped) begin
      write_register(REG_CORE_DROPS, 32'hff);
      read_register(REG_ID, CLASS_HANG, answered, value);
      if (answered && value !== ID_VALUE) begin
        fault(CLASS_OTHER, $sformatf("ID reads %08h after the reset", value));
      end
    end
    if (!point_stopped) begin
      read_register(REG_CONTROL, CLASS_HANG, answered, value);
      lookup_enabled = value[0];
    end

    // Carried or counted. Only a reset that starts after C0 can find the
    // write already done, and then clears LOOKUP_EN itself.
    if (!point_stopped) begin
      if (kind == KIND_READ) begin
        outcome = !swept_answered ? DROPPED : drops == 0 ? CARRIED : EDGE_CASE;
        if (!swept_answered && drops == 0) begin
          fault(CLASS_LOST, "the read was neither answered nor counted in CORE_DROPS");
        end else if (lookup_enabled) begin
          fault(CLASS_OTHER, "LOOKUP_EN reads 1 after the core reset");
        end
      end else begin
        outcome = lookup_enabled ? CARRIED : drops == 1 ? DROPPED : EDGE_CASE;
        if (drops == 1 && lookup_enabled) begin
          fault(CLASS_ACTED, "the write was counted in CORE_DROPS but set LOOKUP_EN after the reset");
        end else if (drops == 0 && !lookup_enabled && offset >= 0) begin
          fault(CLASS_LOST, "the write neither set LOOKUP_EN nor was counted in CORE_DROPS");
        end
      end
    end

    // A CONTROL write must act, and nothing more may be dropped
    if (!point_stopped) begin
      write_register(REG_CONTROL, {31'b0, !lookup_enabled});
      read_register(REG_CONTROL, CLASS_HANG, answered, value);
      if (answered && value[0] !== !lookup_enabled) begin
        fault(CLASS_HANG, $sformatf("a CONTROL write of %0d after the reset had no effect (CONTROL %08h)",
                                    !lookup_enabled, value));
      end
    end
    if (!point_stopped) begin
      read_register(REG_CORE_DROPS, CLASS_OTHER, answered, value);
      if (answered && value[7:0] !== 8'h00) begin
        fault(CLASS_OTHER, $sformatf("CORE_DROPS reads %0d after the checks", value[7:0]));
      end
    end

    // Tally
    points_run++;
    kind_run[period_index][kind]++;
    if (point_fault != "") begin
      points_failed++;
      kind_failed[period_index][kind]++;
      for (int c = 0; c < CLASSES; c++) begin
        class_count[c] += point_classes[c];
      end
      if (messages < message_limit) begin
        $display("failed: %s: %s", point_name(kind, length, offset), point_fault);
      end
      messages++;
    end
    if (outcome >= 0) begin
      outcome_count[period_index][kind][outcome]++;
    end
  endtask

  // Watchdog
  initial begin
    #(TIME_LIMIT_NS);
    $error("the sweep did not end within %0.0f ns", TIME_LIMIT_NS);
    $display("CORE-RESET FAIL");
    $finish;
  end

  // Sweep
  initial begin
    real    only_period_ns;
    int     expected;
    longint start_core_edge;

    kind_name[KIND_READ] = "read of ID";
    kind_name[KIND_WRITE] = "CONTROL write";
    trace = $test$plusargs("trace");
    message_limit = 20;
    void'($value$plusargs("messages=%d", message_limit));
    only_period_ns = 0.0;
    void'($value$plusargs("period_ns=%f", only_period_ns));
    points_run = 0;
    points_failed = 0;
    messages = 0;
    aborted = 1'b0;
    reply_delay_max = 0;
    for (int c = 0; c < CLASSES; c++) begin
      class_count[c] = 0;
    end
    for (int p = 0; p < PERIODS; p++) begin
      for (int k = 0; k < KINDS; k++) begin
        kind_run[p][k] = 0;
        kind_failed[p][k] = 0;
        for (int o = 0; o < OUTCOMES; o++) begin
          outcome_count[p][k][o] = 0;
        end
      end
    end
    ring_cycle = 0;
    check_cycle = -1;
    swept_next = 1'b0;
    swept_sample_ps = -1;
    pulse_watch = 1'b0;
    pulse_done = 1'b0;
    read_pending = 1'b0;
    reply_seen = 1'b0;
    watching = 1'b0;
    point_fault = "";
    point_messages = 0;
    point_stopped = 1'b0;

    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    w_req_valid = 1'b0;
    w_req_data = '0;
    s_ring_in = 9'h000;
    scan_en = 1'b0;
    scan_in = '0;
    wait_ring(POWER_UP_RING_CYCLES);
    watching = 1'b1;

    expected = 0;
    for (int p = 0; p < PERIODS && !aborted; p++) begin
      if (only_period_ns > 0.0 && (PERIOD_LIST_NS[p] - only_period_ns) ** 2 > 1.0e-8) begin
        continue;
      end
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      wait_ring(2);
      period_ns = PERIOD_LIST_NS[p];
      wait_ring(4);
      $display("core period %0.3f ns, ring period %0.3f ns, resets of %0d to %0d cycles, offsets %0d to %0d",
               period_ns, RING_PERIOD_NS, SHORTEST_RESET, LONGEST_RESET, FIRST_OFFSET, LAST_OFFSET);
      expected += KINDS * (LONGEST_RESET - SHORTEST_RESET + 1) * (LAST_OFFSET - FIRST_OFFSET + 1);
      for (int kind = 0; kind < KINDS && !aborted; kind++) begin
        for (int length = SHORTEST_RESET; length <= LONGEST_RESET && !aborted; length++) begin
          for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET && !aborted; offset++) begin
            run_point(p, kind, length, offset);
          end
        end
      end
    end
    if (expected == 0) begin
      $error("+period_ns=%0.3f names no period of the sweep", only_period_ns);
      $display("CORE-RESET FAIL");
      $finish;
    end

    // Summary
    $display("");
    for (int p = 0; p < PERIODS; p++) begin
      for (int k = 0; k < KINDS; k++) begin
        if (kind_run[p][k] > 0) begin
          $display("%s at %0.2f ns: %0d points, %0d passed, %0d failed (%0d %s, %0d %s, %0d %s)",
                   kind_name[k], PERIOD_LIST_NS[p], kind_run[p][k], kind_run[p][k] - kind_failed[p][k], kind_failed[p][k],
                   outcome_count[p][k][CARRIED], k == KIND_READ ? "answered" : "acted",
                   outcome_count[p][k][EDGE_CASE], k == KIND_READ ? "answered and counted" : "acted before the reset",
                   outcome_count[p][k][DROPPED], "dropped and counted");
        end
      end
    end
    if (messages > message_limit) begin
      $display("%0d more failed points not listed", messages - message_limit);
    end
    if (class_count[CLASS_HANG] > 0) begin
      $display("core unreachable after the reset: %0d points", class_count[CLASS_HANG]);
    end
    if (class_count[CLASS_LOST] > 0) begin
      $display("transfer neither carried nor counted: %0d points", class_count[CLASS_LOST]);
    end
    if (class_count[CLASS_ACTED] > 0) begin
      $display("counted transfer acted after the reset: %0d points", class_count[CLASS_ACTED]);
    end
    if (class_count[CLASS_OTHER] > 0) begin
      $display("other faults: %0d points", class_count[CLASS_OTHER]);
    end
    if (aborted) begin
      $display("sweep stopped after %0d of %0d points", points_run, expected);
    end
    $display("longest reply delay %0d ring cycles, %0.1f us simulated", reply_delay_max, $realtime / 1000.0);
    $display("%0d passed, %0d failed", points_run - points_failed, expected - (points_run - points_failed));
    if (points_failed > 0 || points_run != expected) begin
      $error("%0d of %0d sweep points failed", expected - (points_run - points_failed), expected);
      $display("CORE-RESET FAIL");
    end else begin
      $display("CORE-RESET PASS");
    end
    $finish;
  end

endmodule
