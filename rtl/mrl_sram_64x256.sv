// 64x256 SRAM with its BIST input mux
module mrl_sram_64x256 (
  input  logic        clk,
  input  logic        test_sel,
  input  logic        func_ce,
  input  logic        func_we,
  input  logic [5:0]  func_addr,
  input  logic [255:0] func_wdata,
  input  logic        test_ce,
  input  logic        test_we,
  input  logic [5:0]  test_addr,
  input  logic [255:0] test_wdata,
  output logic [255:0] rdata
);

  logic        ce;
  logic        we;
  logic [5:0]  addr;
  logic [255:0] wdata;

  // BIST mux, the only test cell stage on the macro inputs
  assign ce = test_sel ? test_ce : func_ce;
  assign we = test_sel ? test_we : func_we;
  assign addr = test_sel ? test_addr : func_addr;
  assign wdata = test_sel ? test_wdata : func_wdata;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
