module lle_cfg
  import lle_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [PORTS-1:0] request_valid,
  input  logic [PORTS-1:0][REQ_BITS-1:0] request_data,
  output logic [PORTS-1:0] request_take,
  output logic [PORTS-1:0] request_room_next,

  output logic [PORTS-1:0] completion_valid,
  output logic [PORTS-1:0][CTX_BITS-1:0] completion_ctx,
  output logic [PORTS-1:0][RSP_BITS-1:0] completion_data,
  input  logic [PORTS-1:0] completion_take,

  input  logic [PORTS-1:0] ctx_error,
  input  logic [PORTS-1:0] result_error,
  input  logic [PORTS-1:0] replay_error,

  output logic [PORTS-1:0][7:0] cfg_rx,
  output logic [PORTS-1:0][15:0] cfg_tx
);

  // one waiting request per port
  logic [PORTS-1:0] slot_valid;
  logic [PORTS-1:0] slot_write;
  logic [PORTS-1:0][CTX_BITS-1:0] slot_ctx;
  logic [PORTS-1:0][15:0] slot_address;
  logic [PORTS-1:0][31:0] slot_wdata;

  // service: every port whose completion register is free or emptied in this cycle
  logic [PORTS-1:0] serve;

  assign serve = slot_valid & (~completion_valid | completion_take);

  for (genvar p = 0; p < PORTS; p++) begin : g_slot
    assign request_take[p] = request_valid[p] && (!slot_valid[p] || serve[p]);
    assign request_room_next[p] = !slot_valid[p] && !request_take[p];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[p] <= 1'b0;
      end else if (request_take[p]) begin
        slot_valid[p] <= 1'b1;
      end else if (serve[p]) begin
        slot_valid[p] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (request_take[p]) begin
        slot_write[p] <= request_data[p][31:28] == TYPE_CFG_WRITE;
        slot_ctx[p] <= request_data[p][16 +: CTX_BITS];
        slot_address[p] <= request_data[p][47:32];
        slot_wdata[p] <= request_data[p][95:64];
      end
    end
  end

  // registers
  logic [31:0] scratch;
  logic [PORTS-1:0][31:0] rx_config;
  logic [PORTS-1:0][31:0] tx_config;
  logic [PORTS-1:0][15:0] ctx_errors;
  logic [PORTS-1:0][15:0] result_errors;
  logic [PORTS-1:0][15:0] replay_errors;

  // reads see the registers as they were before this cycle's writes
  logic [PORTS-1:0][31:0] rdata;

  for (genvar q = 0; q < PORTS; q++) begin : g_read
    always_comb begin
      rdata[q] = '0;
      if (slot_address[q] == ADDR_ID) begin
        rdata[q] = ID_VALUE;
      end
      if (slot_address[q] == ADDR_SCRATCH) begin
        rdata[q] = scratch;
      end
      for (int p = 0; p < PORTS; p++) begin
        if (slot_address[q] == ADDR_PORT_BASE + 16'(16 * p)) begin
          rdata[q] = rx_config[p];
        end
        if (slot_address[q] == ADDR_PORT_BASE + 16'(16 * p + 4)) begin
          rdata[q] = tx_config[p];
        end
        if (slot_address[q] == ADDR_PORT_BASE + 16'(16 * p + 8)) begin
          rdata[q] = {16'h0000, ctx_errors[p]};
        end
        if (slot_address[q] == ADDR_PORT_BASE + 16'(16 * p + 12)) begin
          rdata[q] = {replay_errors[p], result_errors[p]};
        end
      end
    end
  end

  // writes of one cycle take effect in port order, so the highest port's write to a register wins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else begin
      for (int q = 0; q < PORTS; q++) begin
        if (serve[q] && slot_write[q] && slot_address[q] == ADDR_SCRATCH) begin
          scratch <= slot_wdata[q];
        end
      end
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rx_config[p] <= RX_CFG_RESET;
        tx_config[p] <= TX_CFG_RESET;
      end else begin
        for (int q = 0; q < PORTS; q++) begin
          if (serve[q] && slot_write[q] && slot_address[q] == ADDR_PORT_BASE + 16'(16 * p)) begin
            rx_config[p] <= slot_wdata[q];
          end
          if (serve[q] && slot_write[q] && slot_address[q] == ADDR_PORT_BASE + 16'(16 * p + 4)) begin
            tx_config[p] <= slot_wdata[q];
          end
        end
      end
    end

    // error counts saturate
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ctx_errors[p] <= '0;
        result_errors[p] <= '0;
        replay_errors[p] <= '0;
      end else begin
        if (ctx_error[p] && ctx_errors[p] != 16'hFFFF) begin
          ctx_errors[p] <= ctx_errors[p] + 1'b1;
        end
        if (result_error[p] && result_errors[p] != 16'hFFFF) begin
          result_errors[p] <= result_errors[p] + 1'b1;
        end
        if (replay_error[p] && replay_errors[p] != 16'hFFFF) begin
          replay_errors[p] <= replay_errors[p] + 1'b1;
        end
      end
    end

    assign cfg_rx[p] = rx_config[p][7:0];
    assign cfg_tx[p] = tx_config[p][15:0];

    // completions
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        completion_valid[p] <= 1'b0;
      end else if (serve[p]) begin
        completion_valid[p] <= 1'b1;
      end else if (completion_take[p]) begin
        completion_valid[p] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (serve[p]) begin
        completion_ctx[p] <= slot_ctx[p];
        completion_data[p] <= {8'hC0, 4'h0, slot_write[p] ? TYPE_CFG_WRITE : TYPE_CFG_READ,
                               slot_address[p], slot_write[p] ? 32'h0000_0000 : rdata[p]};
      end
    end
  end

endmodule
