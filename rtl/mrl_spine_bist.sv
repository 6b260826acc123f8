// Spine BIST engine and the BIST registers at the partition boundary
module mrl_spine_bist (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            bist_start,

  // Spine SRAMs, first stride 0 to 3 then route table 0 to 3
  output logic            test_sel,
  output logic            test_ce,
  output logic            test_we,
  output logic [7:0]      test_addr,
  output logic [63:0]     test_wdata,
  input  logic [7:0][63:0] sram_rdata,

  // Level partitions
  output logic [4:1]      level_start,
  input  logic [4:1]      level_done,
  input  logic [4:1]      level_fail,
  input  logic [4:1]      level_status,

  // Control
  output logic [4:0]      bist_done,
  output logic [7:0]      spine_bist_fail,
  output logic [4:1]      level_bist_fail,
  output logic [4:1]      level_bist_status
);

  // Start, one register for the spine engine and one for each partition
  logic start_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      level_start <= '0;
    end else begin
      start_q <= bist_start;
      level_start <= {4{bist_start}};
    end
  end

  assign test_sel = start_q;

  // Spine engine
  logic engine_done;

  mrl_bist_engine #(
    .ADDR_BITS (8),
    .DATA_BITS (64),
    .MACROS    (8)
  ) u_engine (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (start_q),
    .test_ce    (test_ce),
    .test_we    (test_we),
    .test_addr  (test_addr),
    .test_wdata (test_wdata),
    .rdata      (sram_rdata),
    .done       (engine_done),
    .fail       (spine_bist_fail)
  );

  // Partition results, all through one register so that the first status
  // bit still lines up with the rise of done
  logic [4:1] level_done_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_done_q <= '0;
      level_bist_fail <= '0;
      level_bist_status <= '0;
    end else begin
      level_done_q <= level_done;
      level_bist_fail <= level_fail;
      level_bist_status <= level_status;
    end
  end

  assign bist_done = {level_done_q, engine_done};

endmodule
