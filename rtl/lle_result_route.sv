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
    logic cap_valid;
    logic [1:0] cap_port;
    logic [CTX_BITS-1:0] cap_ctx;
    logic [RSP_BITS-1:0] cap_data;
    logic [ENTRY_BITS-1:0] entry [2];
    logic write_slot;
    logic read_slot;
    logic [1:0] count;
    logic [1:0] count_next;
    logic push;
    logic direct;
    logic to_buffer;
    logic drain;
    logic [1:0] occupancy_next;
    logic [1:0] head_port;
    logic [CTX_BITS-1:0] head_ctx;
    logic [RSP_BITS-1:0] head_data;

    // The capture register takes every result at the engine interface, so the pins drive
    // nothing but it. Behind it are two buffer entries, and behind them each port has a hold
    // register for this engine, so a result waits only for its own port's merge and never
    // behind a result for another port. A captured result that finds the buffer empty and its
    // hold register free goes straight into the hold register.
    //
    // A hold register is free again in the cycle its merge takes it, so that one engine can
    // pass results for one port back to back.
    logic [PORTS-1:0] hold_free;

    for (genvar p = 0; p < PORTS; p++) begin : g_free
      assign hold_free[p] = !hold_valid[p][e] || hold_take[p][e];
    end

    assign push = rsp_valid[e] && rsp_ready[e];
    assign {head_port, head_ctx, head_data} = entry[read_slot];
    assign drain = count != 0 && hold_free[head_port];
    assign direct = cap_valid && count == 0 && hold_free[cap_port];
    assign to_buffer = cap_valid && !direct && (count != 2'd2 || drain);
    assign count_next = count + 2'(to_buffer) - 2'(drain);
    assign occupancy_next = count_next + 2'(push || (cap_valid && !direct && !to_buffer));

    always_ff @(posedge clk) begin
      if (push) begin
        cap_port <= rsp_port[e];
        cap_ctx <= rsp_ctx[e];
        cap_data <= rsp_data[e];
      end
    end

    always_ff @(posedge clk) begin
      if (to_buffer) begin
        entry[write_slot] <= {cap_port, cap_ctx, cap_data};
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cap_valid <= 1'b0;
        write_slot <= 1'b0;
        read_slot <= 1'b0;
        count <= '0;
        rsp_ready[e] <= 1'b0;
      end else begin
        cap_valid <= push || (cap_valid && !direct && !to_buffer);
        write_slot <= write_slot ^ to_buffer;
        read_slot <= read_slot ^ drain;
        count <= count_next;
        rsp_ready[e] <= occupancy_next != 2'd3;
      end
    end

`ifndef SYNTHESIS
    // ready falls before the capture register could be overwritten
    assert property (@(posedge clk) disable iff (!rst_n) push |-> !(cap_valid && !direct && !to_buffer))
      else $error("lle_result_route: engine %0d result overwrote a held capture", e);
`endif

    for (genvar p = 0; p < PORTS; p++) begin : g_hold
      logic from_engine;
      logic from_buffer;

      assign from_engine = direct && cap_port == 2'(p);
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

`ifndef SYNTHESIS
      assert property (@(posedge clk) disable iff (!rst_n) (from_engine || from_buffer) |-> hold_free[p])
        else $error("lle_result_route: engine %0d overwrote the hold register of port %0d", e, p);
`endif

      always_ff @(posedge clk) begin
        if (from_engine) begin
          hold_ctx[p][e] <= cap_ctx;
          hold_data[p][e] <= cap_data;
        end else if (from_buffer) begin
          hold_ctx[p][e] <= head_ctx;
          hold_data[p][e] <= head_data;
        end
      end
    end
  end

endmodule
