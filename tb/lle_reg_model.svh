class lle_reg_model;
  logic [31:0] scratch;
  logic [31:0] rx_cfg[PORTS];
  logic [31:0] tx_cfg[PORTS];
  int ctx_errors[PORTS];
  int result_errors[PORTS];
  int replay_errors[PORTS];

  function new();
    reset();
  endfunction

  function void reset();
    scratch = 0;
    for (int p = 0; p < PORTS; p++) begin
      rx_cfg[p] = RX_CFG_DEFAULT;
      tx_cfg[p] = TX_CFG_DEFAULT;
      ctx_errors[p] = 0;
      result_errors[p] = 0;
      replay_errors[p] = 0;
    end
  endfunction

  static function logic [15:0] saturate(int count);
    return (count > 16'hFFFF) ? 16'hFFFF : 16'(count);
  endfunction

  function logic [31:0] read(logic [15:0] address);
    if (address == REG_ID) return ID_VALUE;
    if (address == REG_SCRATCH) return scratch;
    for (int p = 0; p < PORTS; p++) begin
      if (address == reg_rx_cfg(p)) return rx_cfg[p];
      if (address == reg_tx_cfg(p)) return tx_cfg[p];
      if (address == reg_ctx_err(p)) return {16'd0, saturate(ctx_errors[p])};
      if (address == reg_rsp_err(p)) return {saturate(replay_errors[p]), saturate(result_errors[p])};
    end
    return 0;
  endfunction

  function void write(logic [15:0] address, logic [31:0] data);
    if (address == REG_SCRATCH) scratch = data;
    for (int p = 0; p < PORTS; p++) begin
      if (address == reg_rx_cfg(p)) rx_cfg[p] = data;
      if (address == reg_tx_cfg(p)) tx_cfg[p] = data;
    end
  endfunction

  // copies as the port domains use them
  static function int burst_max(logic [31:0] value);
    int field;
    field = int'(value[4:0]);
    return (field >= 2 && field <= 16) ? field : 16;
  endfunction

  static function int align_interval(logic [31:0] value);
    int field;
    field = int'(value[15:8]);
    return (field < 16) ? 16 : field;
  endfunction
endclass
