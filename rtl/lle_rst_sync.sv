module lle_rst_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // scan shift and capture take the reset straight from the pin, so the tester controls it.
  // The bypass is a kit and-or, because a synthesized one can add a consensus term that lets
  // the raw reset past the synchronizer with scan_mode low.
  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_bypass_inv (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass_mux (
    .A1(stage2_q),
    .A2(scan_mode_n),
    .B1(rst_async_n),
    .B2(scan_mode),
    .Y(rst_sync_n)
  );

endmodule
