// First-stride lane select and the delay registers beside the partitions.
//
// The first-stride word read at the key station's edge is cut down to its
// lane one edge later. That entry, the slot's handle and in_port, and the slot
// kind then shift along beside the partitions so that they reach the result
// station at edge 9 together with the partitions' results.
module mrl_spine_delay (
  input  logic            clk,
  input  logic            rst_n,

  // Key station
  input  logic            key_valid,
  input  logic            key_route_write,
  input  logic [15:0]     key_fs_select,
  input  logic [15:0]     key_handle,
  input  logic [7:0]      key_in_port,
  input  logic [3:0][63:0] fs_rdata,
  input  logic            upstream_busy,

  // Result station
  output logic            station_valid,
  output logic            station_route_write,
  output logic            station_fs_valid,
  output logic [10:0]     station_fs_route,
  output logic [15:0]     station_handle,
  output logic [7:0]      station_in_port,
  output logic            busy
);

  // Stage 0 is loaded at edge 3 and stage 6 at edge 9.
  localparam int STAGES = 7;

  // Lane select, one-hot over the four SRAMs' four lanes, so that the select
  // register's fanout does not sit behind the SRAM access
  logic [15:0] fs_entry;
  logic [3:0]  fs_entry_unused;

  always_comb begin
    fs_entry = '0;
    for (int i = 0; i < 16; i++) begin
      fs_entry = fs_entry | ({16{key_fs_select[i]}} & fs_rdata[i / 4][16 * (i % 4) +: 16]);
    end
  end

  assign fs_entry_unused = fs_entry[14:11];

  // Slot kind
  logic [STAGES-1:0] valid_q;
  logic [STAGES-1:0] route_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      route_write_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], key_valid};
      route_write_q <= {route_write_q[STAGES-2:0], key_route_write};
    end
  end

  // Lookup fields
  logic [STAGES-1:0]        fs_valid_q;
  logic [STAGES-1:0][10:0]  fs_route_q;
  logic [STAGES-1:0][15:0]  handle_q;
  logic [STAGES-1:0][7:0]   in_port_q;

  always_ff @(posedge clk) begin
    fs_valid_q <= {fs_valid_q[STAGES-2:0], fs_entry[15]};
    fs_route_q <= {fs_route_q[STAGES-2:0], fs_entry[10:0]};
    handle_q <= {handle_q[STAGES-2:0], key_handle};
    in_port_q <= {in_port_q[STAGES-2:0], key_in_port};
  end

  assign station_valid = valid_q[STAGES-1];
  assign station_route_write = route_write_q[STAGES-1];
  assign station_fs_valid = fs_valid_q[STAGES-1];
  assign station_fs_route = fs_route_q[STAGES-1];
  assign station_handle = handle_q[STAGES-1];
  assign station_in_port = in_port_q[STAGES-1];

  assign busy = upstream_busy || |valid_q;

endmodule
