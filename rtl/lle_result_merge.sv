module lle_result_merge
  import lle_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [ENGINES-1:0] route_valid,
  input  logic [ENGINES-1:0][RSP_BITS-1:0] route_data,
  input  logic [ENGINES-1:0][CTX_BITS-1:0] route_ctx,
  output logic [ENGINES-1:0] route_take,

  input  logic completion_valid,
  input  logic [CTX_BITS-1:0] completion_ctx,
  input  logic [RSP_BITS-1:0] completion_data,
  output logic completion_take,

  output logic write_valid,
  output logic [CTX_BITS-1:0] write_ctx,
  output logic [RSP_BITS-1:0] write_data
);

  localparam int SOURCES = ENGINES + 1;

  // this port's hold registers of the engines, then the configuration completion
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0][CTX_BITS-1:0] source_ctx;
  logic [SOURCES-1:0][RSP_BITS-1:0] source_data;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    assign source_ctx[e] = route_ctx[e];
    assign source_data[e] = route_data[e];
  end

  assign source_ctx[ENGINES] = completion_ctx;
  assign source_data[ENGINES] = completion_data;

  // The configuration completion goes first, so that its slot takes a request every cycle
  // and configuration requests never wait at the ingress head, where they would hold back
  // the port's queue credits. The engines' results wait in their hold registers meanwhile.
  // Round robin over the engines, starting after the last one served.
  logic [ENGINES-1:0] engine_grant;
  logic [ENGINES-1:0] last;
  logic picked;
  logic [CTX_BITS-1:0] selected_ctx;
  logic [RSP_BITS-1:0] selected_data;

  always_comb begin
    engine_grant = '0;
    for (int offset = 1; offset <= ENGINES; offset++) begin
      for (int engine = 0; engine < ENGINES; engine++) begin
        if (engine_grant == '0 && route_valid[engine] && last[(engine + ENGINES - offset) % ENGINES]) begin
          engine_grant[engine] = 1'b1;
        end
      end
    end
  end

  assign grant = completion_valid ? SOURCES'(1) << ENGINES : {1'b0, engine_grant};
  assign picked = grant != '0;
  assign route_take = grant[ENGINES-1:0];
  assign completion_take = grant[ENGINES];

  always_comb begin
    selected_ctx = '0;
    selected_data = '0;
    for (int source = 0; source < SOURCES; source++) begin
      if (grant[source]) begin
        selected_ctx |= source_ctx[source];
        selected_data |= source_data[source];
      end
    end
  end

  // one pipeline register toward the reorder buffer, never stalled
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= ENGINES'(1) << (ENGINES - 1);
      write_valid <= 1'b0;
    end else begin
      if (route_take != '0) begin
        last <= route_take;
      end
      write_valid <= picked;
    end
  end

  always_ff @(posedge clk) begin
    write_ctx <= selected_ctx;
    write_data <= selected_data;
  end

endmodule
