// Key station and first-stride SRAM ports.
//
// In each cycle the slot is a popped request, a bubble or empty. A request
// addresses the first stride straight from the buffer head, so the SRAM
// samples it at the same edge as the key station, which then sends every level
// its own tag and stride value. A bubble writes a first-stride word at that
// edge, or is held here for its level or for the route-table write further
// down the pipeline.
module mrl_spine_key (
  input  logic               clk,
  input  logic               rst_n,

  // Slot
  input  logic               pop,
  input  logic [55:0]        head,
  input  logic               bub_valid,
  input  logic [1:0]         bub_target,
  input  logic [1:0]         bub_level,
  input  logic [1:0]         bub_step,
  input  logic               bub_delete,
  input  logic [26:0]        bub_tag,
  input  logic [63:0]        bub_data,
  input  logic [9:0]         bub_addr,

  // First-stride SRAMs
  output logic [3:0]         fs_ce,
  output logic               fs_we,
  output logic [7:0]         fs_addr,
  output logic [63:0]        fs_wdata,
  output logic               fs_write,

  // Key station to the delay registers and the route table
  output logic               key_valid,
  output logic               key_route_write,
  output logic [15:0]        key_fs_select,
  output logic [15:0]        key_handle,
  output logic [7:0]         key_in_port,
  output logic [9:0]         bubble_addr,
  output logic [63:0]        bubble_data,
  output logic               busy,

  // Level partitions
  output logic [4:1]         level_rst_n,
  output logic [4:1]         lk_valid,
  output logic [4:1][26:0]   lk_tag,
  output logic [4:1][4:0]    lk_stride,
  output logic [4:1]         lk_upd,
  output logic [1:0]         lk_step,
  output logic               lk_delete
);

  localparam logic [1:0] TARGET_FIRST_STRIDE = 2'd0;
  localparam logic [1:0] TARGET_ROUTE = 2'd1;
  localparam logic [1:0] TARGET_LEVEL = 2'd2;

  // Head fields
  logic [3:0]  vrf;
  logic [27:0] group;
  logic [7:0]  in_port;
  logic [15:0] handle;

  assign vrf = head[55:52];
  assign group = head[51:24];
  assign in_port = head[23:16];
  assign handle = head[15:0];

  // Bubble kinds
  logic route_write;
  logic level_step;

  assign fs_write = bub_valid && bub_target == TARGET_FIRST_STRIDE;
  assign route_write = bub_valid && bub_target == TARGET_ROUTE;
  assign level_step = bub_valid && bub_target == TARGET_LEVEL;

  // First-stride ports, index {vrf, group[27:20]}
  assign fs_we = fs_write;
  assign fs_wdata = bub_data;
  assign fs_addr = fs_write ? bub_addr[7:0] : {vrf[1:0], group[27:22]};

  for (genvar i = 0; i < 4; i++) begin : g_fs_ce
    assign fs_ce[i] = (pop && vrf[3:2] == 2'(i)) || (fs_write && bub_addr[9:8] == 2'(i));
  end

  // Key slices per level
  logic [4:1]       level_target;
  logic [4:1][26:0] key_tag;
  logic [4:1][4:0]  key_stride;

  for (genvar k = 1; k <= 4; k++) begin : g_slice
    localparam int PREFIX_BITS = 8 + 5 * (k - 1);

    assign level_target[k] = level_step && bub_level == 2'(k - 1);
    assign key_tag[k] = 27'({vrf, group[27 -: PREFIX_BITS]});
    assign key_stride[k] = group[19 - 5 * (k - 1) -: 5];
  end

  // Key station
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
      key_route_write <= 1'b0;
      lk_valid <= '0;
      lk_upd <= '0;
    end else begin
      key_valid <= pop;
      key_route_write <= route_write;
      for (int k = 1; k <= 4; k++) begin
        lk_valid[k] <= pop;
        lk_upd[k] <= level_target[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    key_fs_select <= 16'd1 << {vrf[3:2], group[21:20]};
    key_handle <= handle;
    key_in_port <= in_port;
    for (int k = 1; k <= 4; k++) begin
      lk_tag[k] <= level_target[k] ? bub_tag : key_tag[k];
      lk_stride[k] <= key_stride[k];
    end
  end

  // Bubble fields stay put until the next bubble, at least 32 cycles later,
  // so the route-table write eight edges on still finds them here.
  always_ff @(posedge clk) begin
    if (bub_valid) begin
      lk_step <= bub_step;
      lk_delete <= bub_delete;
      bubble_addr <= bub_addr;
      bubble_data <= bub_data;
    end
  end

  // Partition resets, one flop for each pin field
  always_ff @(posedge clk) begin
    level_rst_n <= {4{rst_n}};
  end

  assign busy = pop || key_valid;

endmodule
