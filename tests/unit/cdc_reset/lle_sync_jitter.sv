// stands in for rtl/lle_sync.sv in the crossing checks, and acts as it without +sync_jitter
module lle_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic clk,
  input  logic rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  bit jitter_on;
  bit reset_jitter_on;
  realtime window;
  int unsigned random_q;
  realtime changed_at [WIDTH];
  logic [WIDTH-1:0] seen;
  logic [WIDTH-1:0] previous_q;
  logic [WIDTH-1:0] late_q;
  logic miss_q;
  realtime reset_at;
  int late_count;
  int missed_count;

  // With +sync_jitter=SEED a bit that changed less than +sync_window_ps before an edge
  // (800 ps unless given, under the one core period that bounds every crossing path) reaches
  // the first stage one edge late at random, and so can a reset that rose that close.
  // +sync_capture_only keeps the resets on time.
  initial begin
    int unsigned seed;
    int window_ps;
    string path;
    seed = 0;
    jitter_on = $value$plusargs("sync_jitter=%d", seed);
    reset_jitter_on = jitter_on && !$test$plusargs("sync_capture_only");
    if (!$value$plusargs("sync_window_ps=%d", window_ps)) begin
      window_ps = 800;
    end
    window = window_ps * 1ps;
    path = $sformatf("%m");
    random_q = 32'h811C_9DC5 ^ seed;
    for (int i = 0; i < path.len(); i++) begin
      random_q = (random_q ^ 32'(path.getc(i))) * 32'h0100_0193;
    end
    if (random_q == 0) begin
      random_q = 1;
    end
    late_q = '0;
    miss_q = 0;
    reset_at = 0;
    late_count = 0;
    missed_count = 0;
    for (int i = 0; i < WIDTH; i++) begin
      changed_at[i] = 0;
    end
  end

  always @(d) begin
    for (int i = 0; i < WIDTH; i++) begin
      if (d[i] !== seen[i]) begin
        changed_at[i] = $realtime;
      end
    end
    seen = d;
  end

  always @(posedge rst) begin
    reset_at = $realtime;
  end

  // draws for the next edge
  always @(posedge clk) begin
    previous_q <= d;
    random_q = random_q ^ (random_q << 13);
    random_q = random_q ^ (random_q >> 17);
    random_q = random_q ^ (random_q << 5);
    miss_q <= reset_jitter_on && random_q[0];
    for (int i = 0; i < WIDTH; i++) begin
      if (i % 32 == 0) begin
        random_q = random_q ^ (random_q << 13);
        random_q = random_q ^ (random_q >> 17);
        random_q = random_q ^ (random_q << 5);
      end
      late_q[i] <= jitter_on && random_q[i % 32];
    end
  end

  function automatic logic [WIDTH-1:0] sample(logic [WIDTH-1:0] value);
    logic [WIDTH-1:0] taken;
    taken = value;
    for (int i = 0; i < WIDTH; i++) begin
      if (late_q[i] && value[i] !== previous_q[i] && $realtime - changed_at[i] < window) begin
        taken[i] = previous_q[i];
        late_count++;
      end
    end
    return taken;
  endfunction

  // a reset that rose inside the window reaches the stages in time for this edge, or not
  function automatic bit reset_taken();
    if (miss_q && $realtime - reset_at < window) begin
      missed_count++;
      return 0;
    end
    return 1;
  endfunction

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;

  always_ff @(posedge clk) begin
    if (rst && reset_taken()) begin
      stage1_q <= RESET_VALUE;
      stage2_q <= RESET_VALUE;
    end else begin
      stage1_q <= sample(d);
      stage2_q <= stage1_q;
    end
  end

  assign q = stage2_q;

  // +sync_report counts the late captures of each instance at the end
  final begin
    if (jitter_on && $test$plusargs("sync_report"))
      $display("lle_sync: %m took %0d bit changes and %0d resets one edge late", late_count, missed_count);
  end

endmodule
