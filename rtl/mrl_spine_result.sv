// Result station, longest-match select, route table and east port.
//
// The partitions' results are registered at edge 9 beside the delayed
// first-stride entry. The deepest level that matched, or else the first
// stride, gives the route index, which goes straight to the route-table SRAMs
// for edge 10, together with a one-hot select of the SRAM and half that hold
// the entry. All eight candidate entries are compared with in_port at once,
// and the select then picks the group index and the match bit for edge 11, so
// the compare never waits for the select. The result leaves at edge 12.
module mrl_spine_result (
  input  logic             clk,
  input  logic             rst_n,

  // Delay registers
  input  logic             station_valid,
  input  logic             station_route_write,
  input  logic             station_fs_valid,
  input  logic [10:0]      station_fs_route,
  input  logic [15:0]      station_handle,
  input  logic [7:0]       station_in_port,
  input  logic             upstream_busy,

  // Bubble
  input  logic             fs_write,
  input  logic [9:0]       bubble_addr,
  input  logic [63:0]      bubble_data,

  // Level partitions
  input  logic [4:1]       lr_match,
  input  logic [4:1][15:0] lr_leaf,
  input  logic [4:1]       lr_done,
  input  logic [4:1][3:0]  lr_status,

  // Route-table SRAMs
  output logic [3:0]       route_ce,
  output logic             route_we,
  output logic [7:0]       route_addr,
  output logic [63:0]      route_wdata,
  input  logic [3:0][63:0] route_rdata,

  // East port
  output logic             e_res_valid,
  output logic [33:0]      e_res_data,

  // Control
  output logic             bub_done,
  output logic [3:0]       bub_status,
  output logic             pipe_empty
);

  // Result station
  logic [4:1]        match_q;
  logic [4:1]        leaf_valid_q;
  logic [4:1][10:0]  leaf_route_q;
  logic [4:1]        done_q;
  logic [4:1][3:0]   status_q;
  logic [4:1][3:0]   leaf_unused;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= '0;
    end else begin
      done_q <= lr_done;
    end
  end

  always_ff @(posedge clk) begin
    match_q <= lr_match;
    status_q <= lr_status;
    for (int k = 1; k <= 4; k++) begin
      leaf_valid_q[k] <= lr_leaf[k][15];
      leaf_route_q[k] <= lr_leaf[k][10:0];
    end
  end

  for (genvar k = 1; k <= 4; k++) begin : g_leaf_unused
    assign leaf_unused[k] = lr_leaf[k][14:11];
  end

  // Longest-match select, one-hot to keep it shallow
  logic [4:1]  take;
  logic        take_fs;
  logic        hit;
  logic [10:0] route_index;

  assign take[4] = match_q[4];
  assign take[3] = match_q[3] && !match_q[4];
  assign take[2] = match_q[2] && !(|match_q[4:3]);
  assign take[1] = match_q[1] && !(|match_q[4:2]);
  assign take_fs = !(|match_q);

  always_comb begin
    hit = take_fs && station_fs_valid;
    route_index = take_fs ? station_fs_route : '0;
    for (int k = 1; k <= 4; k++) begin
      hit = hit || (take[k] && leaf_valid_q[k]);
      route_index = route_index | (take[k] ? leaf_route_q[k] : '0);
    end
  end

  // Route-table ports, index R: SRAM R[10:9], row R[8:1], half R[0]
  assign route_we = station_route_write;
  assign route_wdata = bubble_data;
  assign route_addr = station_route_write ? bubble_addr[7:0] : route_index[8:1];

  for (genvar i = 0; i < 4; i++) begin : g_route_ce
    assign route_ce[i] = (station_valid && route_index[10:9] == 2'(i))
                      || (station_route_write && bubble_addr[9:8] == 2'(i));
  end

  // Edge 10
  logic        valid_10_q;
  logic        hit_10_q;
  logic [7:0]  entry_select_10_q;
  logic [15:0] handle_10_q;
  logic [7:0]  in_port_10_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_10_q <= 1'b0;
    end else begin
      valid_10_q <= station_valid;
    end
  end

  // Entry e is half e[0] of SRAM e[2:1], and none is selected without a hit
  always_ff @(posedge clk) begin
    hit_10_q <= hit;
    for (int e = 0; e < 8; e++) begin
      entry_select_10_q[e] <= hit && {route_index[10:9], route_index[0]} == 3'(e);
    end
    handle_10_q <= station_handle;
    in_port_10_q <= station_in_port;
  end

  // RPF compare on every candidate entry
  logic [7:0]       port_match;
  logic [7:0][15:0] candidate_group;

  for (genvar e = 0; e < 8; e++) begin : g_candidate
    logic [31:0] entry;
    logic [7:0]  entry_unused;

    assign entry = route_rdata[e / 2][32 * (e % 2) +: 32];
    assign port_match[e] = entry[7:0] == in_port_10_q;
    assign candidate_group[e] = entry[23:8];
    assign entry_unused = entry[31:24];
  end

  // Entry select
  logic [15:0] group_index;
  logic        rpf_pass;

  always_comb begin
    group_index = '0;
    for (int e = 0; e < 8; e++) begin
      group_index = group_index | (entry_select_10_q[e] ? candidate_group[e] : '0);
    end
  end

  assign rpf_pass = |(entry_select_10_q & port_match);

  // Edge 11, zero outside a valid slot
  logic        valid_11_q;
  logic [33:0] result_11_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_11_q <= 1'b0;
    end else begin
      valid_11_q <= valid_10_q;
    end
  end

  always_ff @(posedge clk) begin
    result_11_q <= valid_10_q ? {handle_10_q, group_index, hit_10_q, rpf_pass} : '0;
  end

  // East output flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_res_valid <= 1'b0;
      e_res_data <= '0;
    end else begin
      e_res_valid <= valid_11_q;
      e_res_data <= result_11_q;
    end
  end

  // Update completion, one bubble at a time
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bub_done <= 1'b0;
    end else begin
      bub_done <= fs_write || station_route_write || |done_q;
    end
  end

  always_ff @(posedge clk) begin
    bub_status <= '0;
    for (int k = 1; k <= 4; k++) begin
      if (done_q[k]) begin
        bub_status <= status_q[k];
      end
    end
  end

  // The empty flag is registered, so it also counts a pop in progress. It
  // then never reads high while a lookup is on its way to the key station.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_empty <= 1'b1;
    end else begin
      pipe_empty <= !(upstream_busy || valid_10_q || valid_11_q || e_res_valid);
    end
  end

endmodule
