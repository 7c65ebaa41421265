module lle_dispatch
  import lle_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [PORTS-1:0] search_valid,
  input  logic [PORTS-1:0][REQ_BITS-1:0] head_data,
  output logic [PORTS-1:0] search_take,
  output logic [PORTS-1:0] search_room_next,

  output logic [ENGINES-1:0] front_valid,
  output logic [ENGINES-1:0][1:0] front_port,
  output logic [ENGINES-1:0][REQ_BITS-1:0] front_data,

  input  logic [ENGINES-1:0][PORTS-1:0] freed
);

  localparam int REGION_ENTRIES = 16;

  // rotation, port p owning engine (p + slot) mod 4
  logic [1:0] slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
    end else begin
      slot <= slot + 1'b1;
    end
  end

  // room per engine and port region
  logic [ENGINES-1:0][PORTS-1:0][4:0] room;
  logic [PORTS-1:0][1:0] port_engine;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    assign port_engine[p] = 2'(p) + slot;
    assign search_take[p] = search_valid[p] && room[port_engine[p]][p] != 0;

    // room in the next slot, which no take of this cycle can reduce
    assign search_room_next[p] = room[port_engine[p] + 1'b1][p] != 0;
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic [1:0] engine_port;

    assign engine_port = 2'(e) - slot;
    assign front_valid[e] = search_take[engine_port];
    assign front_port[e] = engine_port;
    assign front_data[e] = head_data[engine_port];

    for (genvar p = 0; p < PORTS; p++) begin : g_region
      logic written;

      assign written = search_take[p] && port_engine[p] == 2'(e);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          room[e][p] <= 5'(REGION_ENTRIES);
        end else begin
          room[e][p] <= room[e][p] - written + freed[e][p];
        end
      end
    end
  end

endmodule
