// March C- engine for a group of SRAMs that share address and write data
//
// A run starts on the rise of start and applies up(w0), up(r0,w1), up(r1,w0),
// down(r0,w1), down(r1,w0), up(r0) once for each data background 0x55, 0x33,
// 0x0F and solid 0, one operation per cycle, so every word is zero at the end.
// The operations leave through one stage of output registers, and read data
// is compared in two steps: each byte of a read word against the
// expected pattern at the edge after the read, then the bytes of each SRAM
// into its sticky fail bit one edge later. Done rises with the last fail
// update and stays high while start does.
module mrl_bist_engine #(
  parameter int ADDR_BITS = 8,
  parameter int DATA_BITS = 64,
  parameter int MACROS = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic start,
  output logic test_ce,
  output logic test_we,
  output logic [ADDR_BITS-1:0] test_addr,
  output logic [DATA_BITS-1:0] test_wdata,
  input  logic [MACROS*DATA_BITS-1:0] rdata,
  output logic done,
  output logic [MACROS-1:0] fail
);

  // Elements of March C-
  localparam logic [2:0] W0_UP = 3'd0;
  localparam logic [2:0] R0_W1_UP = 3'd1;
  localparam logic [2:0] R1_W0_UP = 3'd2;
  localparam logic [2:0] R0_W1_DOWN = 3'd3;
  localparam logic [2:0] R1_W0_DOWN = 3'd4;
  localparam logic [2:0] R0_UP = 3'd5;

  localparam logic [1:0] LAST_BACKGROUND = 2'd3;

  logic start_last;
  logic launch;

  logic [1:0] background;
  logic [2:0] element;
  logic second;
  logic invert;
  logic [7:0] pattern;
  logic [7:0] test_pattern;
  logic op_ce;
  logic op_we;
  logic [ADDR_BITS-1:0] op_addr;
  logic finishing;
  logic finishing_out;

  logic two_operations;
  logic descending;
  logic last_address;
  logic last_operation;
  logic [1:0] next_background;
  logic [2:0] next_element;
  logic next_second;
  logic [ADDR_BITS-1:0] next_addr;
  logic next_write;

  localparam int BYTES = DATA_BITS / 8;

  logic compare;
  logic compare_late;
  logic finishing_late;
  logic [7:0] expected;
  logic [MACROS*BYTES-1:0] byte_mismatch_q;
  logic [MACROS-1:0] mismatch;

  // Data backgrounds repeat every eight bits
  function automatic logic [7:0] background_pattern(input logic [1:0] index);
    case (index)
      2'd0: background_pattern = 8'h55;
      2'd1: background_pattern = 8'h33;
      2'd2: background_pattern = 8'h0f;
      default: background_pattern = 8'h00;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_last <= 1'b0;
    end else begin
      start_last <= start;
    end
  end

  assign launch = start && !start_last;

  // Next operation
  assign two_operations = element inside {R0_W1_UP, R1_W0_UP, R0_W1_DOWN, R1_W0_DOWN};
  assign descending = element == R0_W1_DOWN || element == R1_W0_DOWN;
  assign last_address = descending ? op_addr == '0 : op_addr == '1;

  always_comb begin
    next_background = background;
    next_element = element;
    next_second = 1'b0;
    next_addr = op_addr;
    last_operation = 1'b0;
    if (two_operations && !second) begin
      next_second = 1'b1;
    end else if (!last_address) begin
      next_addr = descending ? op_addr - 1'b1 : op_addr + 1'b1;
    end else if (element != R0_UP) begin
      next_element = element + 3'd1;
      next_addr = (element == R1_W0_UP || element == R0_W1_DOWN) ? '1 : '0;
    end else if (background != LAST_BACKGROUND) begin
      next_background = background + 2'd1;
      next_element = W0_UP;
      next_addr = '0;
    end else begin
      last_operation = 1'b1;
    end
  end

  assign next_write = next_element == W0_UP || next_second;

  // Operation registers
  always_ff @(posedge clk) begin
    if (!rst_n || !start) begin
      op_ce <= 1'b0;
      op_we <= 1'b0;
      finishing <= 1'b0;
      finishing_out <= 1'b0;
      finishing_late <= 1'b0;
      done <= 1'b0;
    end else if (launch) begin
      op_ce <= 1'b1;
      op_we <= 1'b1;
      finishing <= 1'b0;
      finishing_out <= 1'b0;
      finishing_late <= 1'b0;
      done <= 1'b0;
    end else begin
      op_ce <= op_ce && !last_operation;
      op_we <= op_ce && !last_operation && next_write;
      finishing <= op_ce && last_operation;
      finishing_out <= finishing;
      finishing_late <= finishing_out;
      done <= done || finishing_late;
    end
  end

  always_ff @(posedge clk) begin
    if (launch) begin
      background <= '0;
      element <= W0_UP;
      second <= 1'b0;
      op_addr <= '0;
    end else if (op_ce) begin
      background <= next_background;
      element <= next_element;
      second <= next_second;
      op_addr <= next_addr;
    end
  end

  // Data of the current operation, decoded from the registered state
  assign invert = second ^ (element == R1_W0_UP || element == R1_W0_DOWN);
  assign pattern = background_pattern(background) ^ {8{invert}};

  // Output registers. The SRAMs of a group can sit far apart, so their test
  // inputs leave flops with nothing but the buffer tree and the BIST mux
  // behind them.
  always_ff @(posedge clk) begin
    if (!rst_n || !start) begin
      test_ce <= 1'b0;
      test_we <= 1'b0;
    end else begin
      test_ce <= op_ce;
      test_we <= op_we;
    end
  end

  always_ff @(posedge clk) begin
    test_addr <= op_addr;
    test_pattern <= pattern;
  end

  always_comb begin
    for (int i = 0; i < DATA_BITS; i++) begin
      test_wdata[i] = test_pattern[i % 8];
    end
  end

  // Read compare, one edge after the SRAM samples the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare <= 1'b0;
      compare_late <= 1'b0;
    end else begin
      compare <= test_ce && !test_we;
      compare_late <= compare;
    end
  end

  always_ff @(posedge clk) begin
    expected <= test_pattern;
  end

  // Byte compare, registered, so that the SRAM's access time and the wide OR
  // fall in different cycles
  always_ff @(posedge clk) begin
    for (int m = 0; m < MACROS; m++) begin
      for (int b = 0; b < BYTES; b++) begin
        byte_mismatch_q[m*BYTES + b] <= |(rdata[m*DATA_BITS + 8*b +: 8] ^ expected);
      end
    end
  end

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      mismatch[m] = |byte_mismatch_q[m*BYTES +: BYTES];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !start) begin
      fail <= '0;
    end else begin
      fail <= fail | ({MACROS{compare_late}} & mismatch);
    end
  end

endmodule
