module lle_result_route
  import lle_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [ENGINES-1:0] rsp_valid,
  output logic [ENGINES-1:0] rsp_ready,
  input  logic [ENGINES-1:0][RSP_BITS-1:0] rsp_data,
  input  logic [ENGINES-1:0][1:0] rsp_port,
  input  logic [ENGINES-1:0][CTX_BITS-1:0] rsp_ctx,

  output logic [PORTS-1:0][ENGINES-1:0] hold_valid,
  output logic [PORTS-1:0][ENGINES-1:0][RSP_BITS-1:0] hold_data,
  output logic [PORTS-1:0][ENGINES-1:0][CTX_BITS-1:0] hold_ctx,
  input  logic [PORTS-1:0][ENGINES-1:0] hold_take
);

  localparam int ENTRY_BITS = RSP_BITS + 2 + CTX_BITS;

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic [ENTRY_BITS-1:0] entry [2];
    logic write_slot;
    logic read_slot;
    logic [1:0] count;
    logic [1:0] count_next;
    logic push;
    logic direct;
    logic to_buffer;
    logic drain;
    logic [1:0] head_port;
    logic [CTX_BITS-1:0] head_ctx;
    logic [RSP_BITS-1:0] head_data;

    // The two entries are the capture registers at the engine interface. Behind them each
    // port has a hold register for this engine, so a result waits only for its own port's
    // merge and never behind a result for another port. A result that finds the buffer
    // empty and its hold register free goes straight into the hold register.
    assign push = rsp_valid[e] && rsp_ready[e];
    assign {head_port, head_ctx, head_data} = entry[read_slot];
    assign direct = push && count == 0 && !hold_valid[rsp_port[e]][e];
    assign to_buffer = push && !direct;
    assign drain = count != 0 && !hold_valid[head_port][e];
    assign count_next = count + 2'(to_buffer) - 2'(drain);

    always_ff @(posedge clk) begin
      if (to_buffer) begin
        entry[write_slot] <= {rsp_port[e], rsp_ctx[e], rsp_data[e]};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_slot <= 1'b0;
        read_slot <= 1'b0;
        count <= '0;
        rsp_ready[e] <= 1'b0;
      end else begin
        write_slot <= write_slot ^ to_buffer;
        read_slot <= read_slot ^ drain;
        count <= count_next;
        rsp_ready[e] <= count_next != 2'd2;
      end
    end

    for (genvar p = 0; p < PORTS; p++) begin : g_hold
      logic from_engine;
      logic from_buffer;

      assign from_engine = direct && rsp_port[e] == 2'(p);
      assign from_buffer = drain && head_port == 2'(p);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          hold_valid[p][e] <= 1'b0;
        end else if (from_engine || from_buffer) begin
          hold_valid[p][e] <= 1'b1;
        end else if (hold_take[p][e]) begin
          hold_valid[p][e] <= 1'b0;
        end
      end

      always_ff @(posedge clk) begin
        if (from_engine) begin
          hold_ctx[p][e] <= rsp_ctx[e];
          hold_data[p][e] <= rsp_data[e];
        end else if (from_buffer) begin
          hold_ctx[p][e] <= head_ctx;
          hold_data[p][e] <= head_data;
        end
      end
    end
  end

endmodule
