module lle_engine #(
  parameter int ENGINE = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic req_valid,
  output logic req_ready,
  input  logic [319:0] req_data,
  input  logic [1:0] req_port,
  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [63:0] rsp_data,
  output logic [1:0] rsp_port,
  output logic [6:0] rsp_ctx
);
  timeunit 1ns;
  timeprecision 1ps;
  import lle_tb_pkg::*;

  typedef struct {
    int port;
    logic [6:0] ctx;
    longint index;
    logic [63:0] data;
    longint due;
    int epoch;
  } result_t;

  result_t queue[$];
  result_t offer;
  bit offering = 0;
  bit offer_taken = 0;
  lle_rng rng;
  longint cycle = 0;
  longint reset_cycle = 0;
  int reset_run = 0;

  // top's request outputs in the previous cycle
  bit last_valid = 0;
  bit last_ready = 0;
  logic [319:0] last_data = '0;
  logic [1:0] last_port = '0;
  bit last_in_reset = 1;

  // result transfers in the last 16 cycles
  logic [15:0] taken_history = '0;

  initial begin
    req_ready = 0;
    rsp_valid = 0;
    rsp_data = '0;
    rsp_port = '0;
    rsp_ctx = '0;
  end

  function automatic void pick_offer(lle_engine_ctl control);
    int best;
    if (control.stray_port.size() > 0) begin
      offer.port = control.stray_port.pop_front();
      offer.ctx = control.stray_ctx.pop_front();
      offer.index = -1;
      offer.data = {rng.word(), rng.word()};
      offer.due = cycle;
      offer.epoch = epoch;
      offering = 1;
      return;
    end
    if (control.hold_count > 0) return;
    best = -1;
    foreach (queue[i]) begin
      if (queue[i].due > cycle) continue;
      if (queue[i].epoch == epoch && hold_result[queue[i].port][queue[i].ctx]) continue;
      if (queue[i].epoch != epoch && hold_stale[queue[i].port][queue[i].ctx]) continue;
      if (best < 0 || queue[i].due < queue[best].due) best = i;
    end
    if (best < 0) return;
    offer = queue[best];
    queue.delete(best);
    offering = 1;
  endfunction

  always @(negedge clk) begin
    lle_engine_ctl control;
    bit ready_next;
    realtime edge_time;
    control = engine[ENGINE];
    if (rng == null) rng = new(run_seed * 16 + 64'(ENGINE) + 1);
    cycle++;
    edge_time = $realtime + core_period_ns / 2.0;

    // the engine reset drops every request and result that the engine holds
    if (rst_n !== 1'b1) begin
      if (!last_in_reset) control.resets++;
      if (reset_run > 0 && (req_valid !== 1'b0 || rsp_ready !== 1'b0))
        fail($sformatf("engine %0d: request valid %b or result ready %b while the engine reset is low", ENGINE, req_valid, rsp_ready));
      reset_run++;
      queue.delete();
      offering = 0;
      offer_taken = 0;
      rsp_valid = 0;
      req_ready = 0;
      reset_cycle = cycle;
      last_in_reset = 1;
      taken_history = '0;
    end else begin
      reset_run = 0;

      // valid and payload of the top's request must hold until taken
      if (!last_in_reset && last_valid && !last_ready) begin
        if (!req_valid)
          fail($sformatf("engine %0d: request valid fell before the transfer", ENGINE));
        else if (req_data != last_data || req_port != last_port)
          fail($sformatf("engine %0d: request changed before the transfer", ENGINE));
      end

      // result offer
      if (offering && offer_taken) begin
        offering = 0;
        offer_taken = 0;
      end
      if (!offering) pick_offer(control);
      if (control.hold_count > 0) control.hold_count--;
      rsp_valid = offering;
      rsp_data = offering ? offer.data : '0;
      rsp_port = offering ? 2'(offer.port) : '0;
      rsp_ctx = offering ? offer.ctx : '0;
      taken_history = {taken_history[14:0], 1'b0};
      if (offering) control.offer_cycles++;
      if (offering && !rsp_ready) control.blocked_cycles++;
      if (offering && rsp_ready) begin
        offer_taken = 1;
        taken_history[0] = 1'b1;
        control.results++;
        if (offer.epoch != epoch || core_reset_on) begin
          // a transfer while the core reset is asserted is lost with the rest
          if (!core_reset_on)
            fail($sformatf("engine %0d: the top took a result for port %0d context %0d of a request from before the core reset",
                           ENGINE, offer.port, offer.ctx));
        end else if (offer.index >= 0) model[offer.port].result_taken(offer.index, offer.data, edge_time);
        else model[offer.port].stray_result();
      end

      // The top keeps rsp_ready high unless its two-entry buffer for this engine is full.
      // A port's merge takes configuration completions ahead of results, so the buffer may
      // stay full while configuration requests stream; the check pauses for 64 cycles
      // (request path and merge) after each one sent.
      if (!rsp_ready && cycle - reset_cycle > 8 && core_cycle - core_reset_end > 8 &&
          core_cycle - config_sent_cycle > 64 && $countones(taken_history[15:1]) < 2)
        fail($sformatf("engine %0d: rsp_ready low with fewer than two results taken in 16 cycles", ENGINE));

      // request side
      if (control.stalled || control.stall_count > 0) ready_next = 0;
      else ready_next = rng.chance(control.ready_percent);
      if (control.stall_count > 0) control.stall_count--;
      req_ready = ready_next;
      if (req_valid && ready_next && !core_reset_on) begin
        longint index;
        result_t r;
        int latency;
        control.requests++;
        index = model[req_port].engine_request(ENGINE, req_data, edge_time);
        if (index >= 0) begin
          latency = rng.range(control.latency_min, control.latency_max);
          r.port = int'(req_port);
          r.ctx = req_data[22:16];
          r.index = index;
          r.data = result_hash(req_port, req_data);
          r.due = cycle + 1 + latency;
          r.epoch = epoch;
          if (control.grid > 0) r.due = ((r.due + control.grid - 1) / control.grid) * control.grid;
          queue.push_back(r);
        end
      end
      last_in_reset = 0;
    end

    last_valid = req_valid;
    last_ready = req_ready;
    last_data = req_data;
    last_port = req_port;
    control.pending = queue.size() + (offering ? 1 : 0);
  end
endmodule
