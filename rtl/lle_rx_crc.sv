module lle_rx_crc
  import lle_pkg::*;
#(
  parameter int WIDTH = RX_LANES * 32,
  parameter int GROUPS = 4
) (
  input  logic clk,
  input  logic rst,
  input  logic first,
  input  logic take,
  input  logic [WIDTH-1:0] data,
  output logic [23:0] remainder
);

  localparam int GROUP_BITS = WIDTH / GROUPS;

  // row j lists the inputs that sum to remainder bit j after one beat, msb first
  function automatic logic [23:0][WIDTH-1:0] data_matrix();
    logic [23:0][WIDTH-1:0] rows;
    logic [WIDTH-1:0] feedback;
    rows = '0;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      feedback = rows[23];
      feedback[i] = !feedback[i];
      for (int j = 23; j > 0; j--) begin
        rows[j] = rows[j-1] ^ (CRC_POLY[j] ? feedback : '0);
      end
      rows[0] = CRC_POLY[0] ? feedback : '0;
    end
    return rows;
  endfunction

  function automatic logic [23:0][23:0] state_matrix();
    logic [23:0][23:0] rows;
    logic [23:0] feedback;
    for (int j = 0; j < 24; j++) begin
      rows[j] = 24'(1) << j;
    end
    for (int i = 0; i < WIDTH; i++) begin
      feedback = rows[23];
      for (int j = 23; j > 0; j--) begin
        rows[j] = rows[j-1] ^ (CRC_POLY[j] ? feedback : '0);
      end
      rows[0] = CRC_POLY[0] ? feedback : '0;
    end
    return rows;
  endfunction

  localparam logic [23:0][WIDTH-1:0] DATA_MATRIX = data_matrix();
  localparam logic [23:0][23:0] STATE_MATRIX = state_matrix();

  // data term, one partial sum per group of lanes
  logic [GROUPS-1:0][23:0] partial_q;
  logic first_q;
  logic take_q;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int j = 0; j < 24; j++) begin
        partial_q[g][j] <= ^(data[g*GROUP_BITS +: GROUP_BITS]
                             & DATA_MATRIX[j][g*GROUP_BITS +: GROUP_BITS]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_q <= 1'b0;
      take_q <= 1'b0;
    end else begin
      first_q <= first;
      take_q <= take;
    end
  end

  // running remainder
  logic [23:0] base;
  logic [23:0] crc_q;

  assign base = first_q ? CRC_INIT : crc_q;

  logic [23:0] data_term;
  logic [23:0] next_crc;

  always_comb begin
    data_term = '0;
    for (int g = 0; g < GROUPS; g++) begin
      data_term = data_term ^ partial_q[g];
    end
    for (int j = 0; j < 24; j++) begin
      next_crc[j] = ^(base & STATE_MATRIX[j]) ^ data_term[j];
    end
  end

  always_ff @(posedge clk) begin
    if (take_q) begin
      crc_q <= next_crc;
    end
  end

  assign remainder = crc_q;

endmodule
