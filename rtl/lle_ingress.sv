module lle_ingress
  import lle_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  input  logic req_valid,
  input  logic [REQ_BITS-1:0] req_data,
  output logic req_credit,

  output logic [REQ_BITS-1:0] head_data,
  output logic search_valid,
  input  logic search_take,
  input  logic search_room_next,
  output logic config_valid,
  input  logic config_take,
  input  logic config_room_next,
  output logic replay_valid,
  input  logic replay_take,
  input  logic replay_room_next,

  input  logic release_valid,
  input  logic [CTX_BITS-1:0] release_ctx,
  output logic [2**CTX_BITS-1:0] outstanding,
  output logic ctx_drop,
  output logic ctx_error
);

  localparam int DEPTH = REQ_CREDITS;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // entries shift toward entry 0, the head, which is the boundary register
  // Each entry has its own clock gate. An entry takes the one behind it while that one holds
  // a request and the partition's request otherwise, a choice made from the registered
  // count, so the late pop reaches only the four gates' enables.
  logic [DEPTH-1:0][REQ_BITS-1:0] entry;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] kept;
  logic head_valid;
  logic pop;

  assign head_valid = count != 0;
  assign kept = count - 1'(pop);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic shift;
    logic load;
    logic entry_clk;
    logic [REQ_BITS-1:0] value;

    assign entry[i] = value;

    assign shift = pop && COUNT_BITS'(i) < kept;
    assign load = req_valid && COUNT_BITS'(i) == kept;

    lle_icg u_icg (
      .clk(clk),
      .en(shift || load),
      .test_en(scan_en),
      .gclk(entry_clk)
    );

    if (i < DEPTH - 1) begin : g_shift
      always_ff @(posedge entry_clk) begin
        value <= COUNT_BITS'(i + 1) < count ? entry[i+1] : req_data;
      end
    end else begin : g_last
      always_ff @(posedge entry_clk) begin
        value <= req_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= kept + 1'(req_valid);
    end
  end

  // head decode
  logic [3:0] head_type;
  logic [CTX_BITS-1:0] head_ctx;
  logic is_search;
  logic is_config;
  logic is_replay;
  logic busy;
  logic drop;

  assign head_data = entry[0];
  assign head_type = entry[0][31:28];
  assign head_ctx = entry[0][16 +: CTX_BITS];

  assign is_search = head_type == TYPE_SEARCH;
  assign is_config = head_type == TYPE_CFG_WRITE || head_type == TYPE_CFG_READ;
  assign is_replay = head_type == TYPE_REPLAY;

  // other types never pass the partition and are dropped without a count
  assign drop = head_valid && ((is_search || is_config) ? busy : !is_replay);
  assign ctx_drop = head_valid && (is_search || is_config) && busy;

  assign search_valid = head_valid && is_search && !busy;
  assign config_valid = head_valid && is_config && !busy;
  assign replay_valid = head_valid && is_replay;
  assign pop = drop || search_take || config_take || replay_take;

  // context flags
  // busy is a register that equals the head's outstanding flag. It is looked up a cycle
  // ahead for the entry that becomes the head, with this cycle's set and clear, which keeps
  // the 128:1 lookup off the path from the head through the take to the entries' shift.
  logic [CTX_BITS-1:0] second_ctx;
  logic [CTX_BITS-1:0] arriving_ctx;
  logic taken;

  assign second_ctx = entry[1][16 +: CTX_BITS];
  assign arriving_ctx = req_data[16 +: CTX_BITS];
  assign taken = search_take || config_take;

  function automatic logic busy_after(logic flag, logic [CTX_BITS-1:0] ctx);
    return (flag && !(release_valid && release_ctx == ctx)) || (taken && head_ctx == ctx);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (head_valid && !pop) begin
      busy <= busy_after(busy, head_ctx);
    end else if (pop && kept != 0) begin
      busy <= busy_after(outstanding[second_ctx], second_ctx);
    end else begin
      busy <= busy_after(outstanding[arriving_ctx], arriving_ctx);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
    end else begin
      if (release_valid) begin
        outstanding[release_ctx] <= 1'b0;
      end
      if (taken) begin
        outstanding[head_ctx] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_error <= 1'b0;
    end else begin
      ctx_error <= ctx_drop;
    end
  end

  // credits
  // An entry that lands in an empty head while its next consumer is sure to have room
  // leaves in the following cycle whatever its context holds, so its credit is returned as
  // it lands rather than as it leaves. This takes a cycle off the credit loop, and the
  // partition's four credits then cover one request a cycle with a cycle to spare. Other
  // entries return their credit as they leave. There is one pulse a cycle, so an early
  // credit gives way to a late one.
  logic [3:0] arriving_type;
  logic arriving_room;
  logic early_credit;
  logic late_credit;
  logic head_credited;

  assign arriving_type = req_data[31:28];

  always_comb begin
    case (arriving_type)
      TYPE_SEARCH: arriving_room = search_room_next;
      TYPE_CFG_WRITE, TYPE_CFG_READ: arriving_room = config_room_next;
      TYPE_REPLAY: arriving_room = replay_room_next;
      default: arriving_room = 1'b1;
    endcase
  end

  assign late_credit = pop && !head_credited;
  assign early_credit = req_valid && kept == 0 && !late_credit && arriving_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit <= 1'b0;
      head_credited <= 1'b0;
    end else begin
      req_credit <= early_credit || late_credit;
      if (pop || !head_valid) begin
        head_credited <= early_credit;
      end
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(req_valid && kept == COUNT_BITS'(DEPTH)))
        else $error("ingress overrun: request without a credit");
      assert (!(head_credited && !pop))
        else $error("ingress: early-credited head did not leave");
      assert (!head_valid || busy == outstanding[head_ctx])
        else $error("ingress: busy register out of step with the context flags");
    end
  end
`endif

endmodule
