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
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] grant;
  logic [SOURCES-1:0][CTX_BITS-1:0] source_ctx;
  logic [SOURCES-1:0][RSP_BITS-1:0] source_data;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    assign request[e] = route_valid[e];
    assign source_ctx[e] = route_ctx[e];
    assign source_data[e] = route_data[e];
  end

  assign request[ENGINES] = completion_valid;
  assign source_ctx[ENGINES] = completion_ctx;
  assign source_data[ENGINES] = completion_data;

  // round robin, starting after the last source served
  logic [SOURCES-1:0] last;
  logic picked;
  logic [CTX_BITS-1:0] selected_ctx;
  logic [RSP_BITS-1:0] selected_data;

  always_comb begin
    grant = '0;
    for (int offset = 1; offset <= SOURCES; offset++) begin
      for (int source = 0; source < SOURCES; source++) begin
        if (grant == '0 && request[source] && last[(source + SOURCES - offset) % SOURCES]) begin
          grant[source] = 1'b1;
        end
      end
    end
  end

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
      last <= SOURCES'(1) << (SOURCES - 1);
      write_valid <= 1'b0;
    end else begin
      if (picked) begin
        last <= grant;
      end
      write_valid <= picked;
    end
  end

  always_ff @(posedge clk) begin
    write_ctx <= selected_ctx;
    write_data <= selected_data;
  end

endmodule
