module reset_sync (
  input  wire core_clk,
  input  wire fabric_clk,
  input  wire core_rst_n,
  input  wire fabric_rst_n,
  input  wire test_mode,
  output wire fabric_rst_sync_n,
  output wire core_sync_n,
  output reg  core_in_reset
);

  wire       fabric_release_n;
  wire       core_release_n;
  reg  [1:0] release_count;

  // fabric domain
  sync_2ff #(.WIDTH(1), .ASYNC_RESET(1)) u_fabric_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (1'b1),
    .q     (fabric_release_n)
  );

  // scan needs the reset pins under tester control
  assign fabric_rst_sync_n = test_mode ? fabric_rst_n : fabric_release_n;

  // core domain
  sync_2ff #(.WIDTH(1), .ASYNC_RESET(1)) u_core_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_release_n)
  );

  assign core_sync_n = test_mode ? core_rst_n : core_release_n;

  // core-reset flag
  // The partition resets leave the column stages one to four cycles after the synchronizer. The flag is set
  // with the first column and cleared with the last, once the synchronizer has been high for four cycles, so
  // no port or status shows the core as running while any partition is still held in reset. A count is used
  // here because a delay line would copy the registers of the column stages, and synthesis would merge them.
  always @(posedge core_clk) begin
    if (!core_sync_n) begin
      release_count <= 2'd0;
    end else if (release_count != 2'd3) begin
      release_count <= release_count + 2'd1;
    end
    core_in_reset <= ~core_sync_n | (release_count != 2'd3);
  end

endmodule
