module lle_engine_queue
  import lle_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic front_valid_in,
  input  logic [1:0] front_port_in,
  input  logic [REQ_BITS-1:0] front_data_in,

  output logic req_valid,
  input  logic req_ready,
  output logic [REQ_BITS-1:0] req_data,
  output logic [1:0] req_port,

  output logic [PORTS-1:0] freed
);

  // front register
  logic front_valid;
  logic [1:0] front_port;
  logic [REQ_BITS-1:0] front_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      front_valid <= 1'b0;
    end else begin
      front_valid <= front_valid_in;
    end
  end

  always_ff @(posedge clk) begin
    front_port <= front_port_in;
    front_data <= front_data_in;
  end

  // region state
  logic [PORTS-1:0][3:0] write_index;
  logic [PORTS-1:0][3:0] read_index;
  logic [PORTS-1:0][4:0] used;

  // read in flight, its data on the macro outputs this cycle
  logic [1:0] flight_region;
  logic flight_current;
  logic commit;

  // A read is issued before the previous one is known to land in the output register, so
  // that engE_req_ready stays off the macro address path. A read that misses the output
  // register is issued again, and a later read of the same region that was issued in the
  // meantime is stale and discarded.
  assign commit = flight_current && (!req_valid || req_ready);

  // read issue, round robin over regions with an entry left
  logic [PORTS-1:0] ahead;
  logic [PORTS-1:0] available;
  logic [PORTS-1:0][3:0] next_index;
  logic [1:0] last_region;
  logic issue;
  logic [1:0] issue_region;

  for (genvar r = 0; r < PORTS; r++) begin : g_region_view
    assign ahead[r] = flight_current && flight_region == 2'(r);
    assign available[r] = used[r] > 5'(ahead[r]);
    assign next_index[r] = read_index[r] + 4'(ahead[r]);
  end

  always_comb begin
    issue = 1'b0;
    issue_region = last_region;
    for (int step = 1; step <= PORTS; step++) begin
      if (!issue && available[last_region + 2'(step)]) begin
        issue = 1'b1;
        issue_region = last_region + 2'(step);
      end
    end
  end

  // a read is current unless it follows a current read of its region that misses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flight_current <= 1'b0;
      last_region <= '0;
    end else begin
      flight_current <= issue && (!ahead[issue_region] || commit);
      if (issue) begin
        last_region <= issue_region;
      end
    end
  end

  always_ff @(posedge clk) begin
    flight_region <= issue_region;
  end

  for (genvar r = 0; r < PORTS; r++) begin : g_region
    logic written;
    logic committed;

    assign written = front_valid && front_port == 2'(r);
    assign committed = commit && flight_region == 2'(r);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_index[r] <= '0;
        read_index[r] <= '0;
        used[r] <= '0;
      end else begin
        // the commit, late from engE_req_ready, only selects between sums
        write_index[r] <= write_index[r] + 4'(written);
        read_index[r] <= committed ? read_index[r] + 1'b1 : read_index[r];
        used[r] <= committed ? used[r] + 5'(written) - 1'b1 : used[r] + 5'(written);
      end
    end
  end

  // storage, five macros named one by one for the floorplan's queries
  logic [REQ_BITS-1:0] read_data;
  logic [5:0] write_address;
  logic [5:0] read_address;

  assign write_address = {front_port, write_index[front_port]};
  assign read_address = {issue_region, next_index[issue_region]};

  lle_ram_64x64 u_ram0 (
    .clk(clk),
    .wr_en(front_valid),
    .wr_addr(write_address),
    .wr_data(front_data[63:0]),
    .rd_en(issue),
    .rd_addr(read_address),
    .rd_data(read_data[63:0])
  );

  lle_ram_64x64 u_ram1 (
    .clk(clk),
    .wr_en(front_valid),
    .wr_addr(write_address),
    .wr_data(front_data[127:64]),
    .rd_en(issue),
    .rd_addr(read_address),
    .rd_data(read_data[127:64])
  );

  lle_ram_64x64 u_ram2 (
    .clk(clk),
    .wr_en(front_valid),
    .wr_addr(write_address),
    .wr_data(front_data[191:128]),
    .rd_en(issue),
    .rd_addr(read_address),
    .rd_data(read_data[191:128])
  );

  lle_ram_64x64 u_ram3 (
    .clk(clk),
    .wr_en(front_valid),
    .wr_addr(write_address),
    .wr_data(front_data[255:192]),
    .rd_en(issue),
    .rd_addr(read_address),
    .rd_data(read_data[255:192])
  );

  lle_ram_64x64 u_ram4 (
    .clk(clk),
    .wr_en(front_valid),
    .wr_addr(write_address),
    .wr_data(front_data[319:256]),
    .rd_en(issue),
    .rd_addr(read_address),
    .rd_data(read_data[319:256])
  );

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      freed <= '0;
    end else begin
      if (commit) begin
        req_valid <= 1'b1;
      end else if (req_ready) begin
        req_valid <= 1'b0;
      end
      freed <= commit ? PORTS'(1) << flight_region : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      req_data <= read_data;
      req_port <= flight_region;
    end
  end

endmodule
