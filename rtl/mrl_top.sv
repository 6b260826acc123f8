// Rhyolite-MRL engine: the spine with its SRAMs, the control block and the four levels.
//
// A request is accepted at the west input flops, waits in the input buffer and
// is popped into the key station, which reads the first stride and probes the
// four level partitions at once. Their results meet the delayed first-stride
// entry at the result station, and the longest match addresses the route table.
// The result leaves the east output flops 12 cycles after acceptance.
module mrl_top (
  input  logic        w_req_valid,
  input  logic [55:0] w_req_data,
  output logic        w_req_credit,
  output logic        e_res_valid,
  output logic [33:0] e_res_data,
  input  logic [8:0]  s_ring_in,
  output logic [8:0]  s_ring_out,
  input  logic        scan_en,
  input  logic [31:0] scan_in,
  output logic [31:0] scan_out,
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n
);

  // Control
  logic        core_rst_n;
  logic        lookup_en;
  logic        pipe_empty;
  logic        req_overrun;
  logic        bub_valid;
  logic [1:0]  bub_target;
  logic [1:0]  bub_level;
  logic [1:0]  bub_step;
  logic        bub_delete;
  logic [26:0] bub_tag;
  logic [63:0] bub_data;
  logic [9:0]  bub_addr;
  logic        bub_done;
  logic [3:0]  bub_status;
  logic        bist_start;
  logic [4:0]  bist_done;
  logic [7:0]  spine_bist_fail;
  logic [4:1]  level_bist_fail;
  logic [4:1]  level_bist_status;

  mrl_control u_control (
    .clk               (clk),
    .ring_clk          (ring_clk),
    .rst_n             (rst_n),
    .ring_rst_n        (ring_rst_n),
    .core_rst_n        (core_rst_n),
    .s_ring_in         (s_ring_in),
    .s_ring_out        (s_ring_out),
    .lookup_en         (lookup_en),
    .pipe_empty        (pipe_empty),
    .req_overrun       (req_overrun),
    .bub_valid         (bub_valid),
    .bub_target        (bub_target),
    .bub_level         (bub_level),
    .bub_step          (bub_step),
    .bub_delete        (bub_delete),
    .bub_tag           (bub_tag),
    .bub_data          (bub_data),
    .bub_addr          (bub_addr),
    .bub_done          (bub_done),
    .bub_status        (bub_status),
    .bist_start        (bist_start),
    .bist_done         (bist_done),
    .spine_bist_fail   (spine_bist_fail),
    .level_bist_fail   (level_bist_fail),
    .level_bist_status (level_bist_status)
  );

  // West port and input buffer
  logic        pop;
  logic [55:0] head;

  mrl_spine_input u_input (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .w_req_valid  (w_req_valid),
    .w_req_data   (w_req_data),
    .w_req_credit (w_req_credit),
    .lookup_en    (lookup_en),
    .bub_valid    (bub_valid),
    .req_overrun  (req_overrun),
    .pop          (pop),
    .head         (head)
  );

  // Key station
  logic [3:0]       fs_ce;
  logic             fs_we;
  logic [7:0]       fs_addr;
  logic [63:0]      fs_wdata;
  logic             fs_write;
  logic             key_valid;
  logic             key_route_write;
  logic [15:0]      key_fs_select;
  logic [15:0]      key_handle;
  logic [7:0]       key_in_port;
  logic [9:0]       bubble_addr;
  logic [63:0]      bubble_data;
  logic             key_busy;
  logic [4:1]       level_rst_n;
  logic [4:1]       lk_valid;
  logic [4:1][26:0] lk_tag;
  logic [4:1][4:0]  lk_stride;
  logic [4:1]       lk_upd;
  logic [1:0]       lk_step;
  logic             lk_delete;

  mrl_spine_key u_key (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .pop             (pop),
    .head            (head),
    .bub_valid       (bub_valid),
    .bub_target      (bub_target),
    .bub_level       (bub_level),
    .bub_step        (bub_step),
    .bub_delete      (bub_delete),
    .bub_tag         (bub_tag),
    .bub_data        (bub_data),
    .bub_addr        (bub_addr),
    .fs_ce           (fs_ce),
    .fs_we           (fs_we),
    .fs_addr         (fs_addr),
    .fs_wdata        (fs_wdata),
    .fs_write        (fs_write),
    .key_valid       (key_valid),
    .key_route_write (key_route_write),
    .key_fs_select   (key_fs_select),
    .key_handle      (key_handle),
    .key_in_port     (key_in_port),
    .bubble_addr     (bubble_addr),
    .bubble_data     (bubble_data),
    .busy            (key_busy),
    .level_rst_n     (level_rst_n),
    .lk_valid        (lk_valid),
    .lk_tag          (lk_tag),
    .lk_stride       (lk_stride),
    .lk_upd          (lk_upd),
    .lk_step         (lk_step),
    .lk_delete       (lk_delete)
  );

  // Spine BIST
  logic             test_sel;
  logic             test_ce;
  logic             test_we;
  logic [7:0]       test_addr;
  logic [63:0]      test_wdata;
  logic [3:0][63:0] fs_rdata;
  logic [3:0][63:0] route_rdata;
  logic [4:1]       level_bist_start;
  logic [4:1]       level_bist_done_out;
  logic [4:1]       level_bist_fail_out;
  logic [4:1]       level_bist_status_out;

  mrl_spine_bist u_bist (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .bist_start        (bist_start),
    .test_sel          (test_sel),
    .test_ce           (test_ce),
    .test_we           (test_we),
    .test_addr         (test_addr),
    .test_wdata        (test_wdata),
    .sram_rdata        ({route_rdata, fs_rdata}),
    .level_start       (level_bist_start),
    .level_done        (level_bist_done_out),
    .level_fail        (level_bist_fail_out),
    .level_status      (level_bist_status_out),
    .bist_done         (bist_done),
    .spine_bist_fail   (spine_bist_fail),
    .level_bist_fail   (level_bist_fail),
    .level_bist_status (level_bist_status)
  );

  // First stride
  mrl_sram_256x64 u_fs0 (
    .clk        (clk),
    .test_sel   (test_sel),
    .func_ce    (fs_ce[0]),
    .func_we    (fs_we),
    .func_addr  (fs_addr),
    .func_wdata (fs_wdata),
    .test_ce    (test_ce),
    .test_we    (test_we),
    .test_addr  (test_addr),
    .test_wdata (test_wdata),
    .rdata      (fs_rdata[0])
  );

  mrl_sram_256x64 u_fs1 (
    .clk        (clk),
    .test_sel   (test_sel),
    .func_ce    (fs_ce[1]),
    .func_we    (fs_we),
    .func_addr  (fs_addr),
    .func_wdata (fs_wdata),
    .test_ce    (test_ce),
    .test_we    (test_we),
    .test_addr  (test_addr),
    .test_wdata (test_wdata),
    .rdata      (fs_rdata[1])
  );

  mrl_sram_256x64 u_fs2 (
    .clk        (clk),
    .test_sel   (test_sel),
    .func_ce    (fs_ce[2]),
    .func_we    (fs_we),
    .func_addr  (fs_addr),
    .func_wdata (fs_wdata),
    .test_ce    (test_ce),
    .test_we    (test_we),
    .test_addr  (test_addr),
    .test_wdata (test_wdata),
    .rdata      (fs_rdata[2])
  );

  mrl_sram_256x64 u_fs3 (
    .clk        (clk),
    .test_sel   (test_sel),
    .func_ce    (fs_ce[3]),
    .func_we    (fs_we),
    .func_addr  (fs_addr),
    .func_wdata (fs_wdata),
    .test_ce    (test_ce),
    .test_we    (test_we),
    .test_addr  (test_addr),
    .test_wdata (test_wdata),
    .rdata      (fs_rdata[3])
  );

  // Delay registers beside the partitions
  logic        station_valid;
  logic        station_route_write;
  logic        station_fs_valid;
  logic [10:0] station_fs_route;
  logic [15:0] station_handle;
  logic [7:0]  station_in_port;
  logic        delay_busy;

  mrl_spine_delay u_delay (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .key_valid           (key_valid),
    .key_route_write     (key_route_write),
    .key_fs_select       (key_fs_select),
    .key_handle          (key_handle),
    .key_in_port         (key_in_port),
    .fs_rdata            (fs_rdata),
    .upstream_busy       (key_busy),
    .station_valid       (station_valid),
    .station_route_write (station_route_write),
    .station_fs_valid    (station_fs_valid),
    .station_fs_route    (station_fs_route),
    .station_handle      (station_handle),
    .station_in_port     (station_in_port),
    .busy                (delay_busy)
  );

  // Level partitions
  logic [4:1]       lr_match;
  logic [4:1][15:0] lr_leaf;
  logic [4:1]       lr_done;
  logic [4:1][3:0]  lr_status;

  mrl_level u_level1 (
    .clk         (clk),
    .rst_n       (level_rst_n[1]),
    .lk_valid    (lk_valid[1]),
    .lk_tag      (lk_tag[1]),
    .lk_stride   (lk_stride[1]),
    .lk_upd      (lk_upd[1]),
    .lk_step     (lk_step),
    .lk_delete   (lk_delete),
    .lk_data     (bubble_data),
    .lk_addr     (bubble_addr[8:0]),
    .lr_match    (lr_match[1]),
    .lr_leaf     (lr_leaf[1]),
    .lr_done     (lr_done[1]),
    .lr_status   (lr_status[1]),
    .bist_start  (level_bist_start[1]),
    .bist_done   (level_bist_done_out[1]),
    .bist_fail   (level_bist_fail_out[1]),
    .bist_status (level_bist_status_out[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[8 +: 6]),
    .scan_out    (scan_out[8 +: 6])
  );

  mrl_level u_level2 (
    .clk         (clk),
    .rst_n       (level_rst_n[2]),
    .lk_valid    (lk_valid[2]),
    .lk_tag      (lk_tag[2]),
    .lk_stride   (lk_stride[2]),
    .lk_upd      (lk_upd[2]),
    .lk_step     (lk_step),
    .lk_delete   (lk_delete),
    .lk_data     (bubble_data),
    .lk_addr     (bubble_addr[8:0]),
    .lr_match    (lr_match[2]),
    .lr_leaf     (lr_leaf[2]),
    .lr_done     (lr_done[2]),
    .lr_status   (lr_status[2]),
    .bist_start  (level_bist_start[2]),
    .bist_done   (level_bist_done_out[2]),
    .bist_fail   (level_bist_fail_out[2]),
    .bist_status (level_bist_status_out[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[14 +: 6]),
    .scan_out    (scan_out[14 +: 6])
  );

  mrl_level u_level3 (
    .clk         (clk),
    .rst_n       (level_rst_n[3]),
    .lk_valid    (lk_valid[3]),
    .lk_tag      (lk_tag[3]),
    .lk_stride   (lk_stride[3]),
    .lk_upd      (lk_upd[3]),
    .lk_step     (lk_step),
    .lk_delete   (lk_delete),
    .lk_data     (bubble_data),
    .lk_addr     (bubble_addr[8:0]),
    .lr_match    (lr_match[3]),
    .lr_leaf     (lr_leaf[3]),
    .lr_done     (lr_done[3]),
    .lr_status   (lr_status[3]),
    .bist_start  (level_bist_start[3]),
    .bist_done   (level_bist_done_out[3]),
    .bist_fail   (level_bist_fail_out[3]),
    .bist_status (level_bist_status_out[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[20 +: 6]),
    .scan_out    (scan_out[20 +: 6])
  );

  mrl_level u_level4 (
    .clk         (clk),
    .rst_n       (level_rst_n[4]),
    .lk_valid    (lk_valid[4]),
    .lk_tag      (lk_tag[4]),
    .lk_stride   (lk_stride[4]),
    .lk_upd      (lk_upd[4]),
    .lk_step     (lk_step),
    .lk_delete   (lk_delete),
    .lk_data     (bubble_data),
    .lk_addr     (bubble_addr[8:0]),
    .lr_match    (lr_match[4]),
    .lr_leaf     (lr_leaf[4]),
    .lr_done     (lr_done[4]),
    .lr_status   (lr_status[4]),
    .bist_start  (level_bist_start[4]),
    .bist_done   (level_bist_done_out[4]),
    .bist_fail   (level_bist_fail_out[4]),
    .bist_status (level_bist_status_out[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[26 +: 6]),
    .scan_out    (scan_out[26 +: 6])
  );

  // Result station to east port
  logic [3:0]  route_ce;
  logic        route_we;
  logic [7:0]  route_addr;
  logic [63:0] route_wdata;

  mrl_spine_result u_result (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .station_valid       (station_valid),
    .station_route_write (station_route_write),
    .station_fs_valid    (station_fs_valid),
    .station_fs_route    (station_fs_route),
    .station_handle      (station_handle),
    .station_in_port     (station_in_port),
    .upstream_busy       (delay_busy),
    .fs_write            (fs_write),
    .bubble_addr         (bubble_addr),
    .bubble_data         (bubble_data),
    .lr_match            (lr_match),
    .lr_leaf             (lr_leaf),
    .lr_done             (lr_done),
    .lr_status           (lr_status),
    .route_ce            (route_ce),
    .route_we            (route_we),
    .route_addr          (route_addr),
    .route_wdata         (route_wdata),
    .route_rdata         (route_rdata),
    .e_res_valid         (e_res_valid),
    .e_res_data          (e_res_data),
    .bub_done            (bub_done),
    .bub_status          (bub_status),
    .pipe_empty          (pipe_empty)
  );

  // Route table
  mrl_sram_256x64 u_route0 (
    .clk        (clk),
    .test_sel   (test_sel),
    .func_ce    (route_ce[0]),
    .func_we    (route_we),
    .func_addr  (route_addr),
    .func_wdata (route_wdata),
    .test_ce    (test_ce),
    .test_we    (test_we),
    .test_addr  (test_addr),
    .test_wdata (test_wdata),
    .rdata      (route_rdata[0])
  );

  mrl_sram_256x64 u_route1 (
    .clk        (clk),
    .test_sel   (test_sel),
    .func_ce    (route_ce[1]),
    .func_we    (route_we),
    .func_addr  (route_addr),
    .func_wdata (route_wdata),
    .test_ce    (test_ce),
    .test_we    (test_we),
    .test_addr  (test_addr),
    .test_wdata (test_wdata),
    .rdata      (route_rdata[1])
  );

  mrl_sram_256x64 u_route2 (
    .clk        (clk),
    .test_sel   (test_sel),
    .func_ce    (route_ce[2]),
    .func_we    (route_we),
    .func_addr  (route_addr),
    .func_wdata (route_wdata),
    .test_ce    (test_ce),
    .test_we    (test_we),
    .test_addr  (test_addr),
    .test_wdata (test_wdata),
    .rdata      (route_rdata[2])
  );

  mrl_sram_256x64 u_route3 (
    .clk        (clk),
    .test_sel   (test_sel),
    .func_ce    (route_ce[3]),
    .func_we    (route_we),
    .func_addr  (route_addr),
    .func_wdata (route_wdata),
    .test_ce    (test_ce),
    .test_we    (test_we),
    .test_addr  (test_addr),
    .test_wdata (test_wdata),
    .rdata      (route_rdata[3])
  );

  // Top-level chains are stitched by the flow, so their pins are idle here.
  logic [7:0] scan_in_unused;

  assign scan_in_unused = scan_in[7:0];
  assign scan_out[7:0] = '0;

endmodule
