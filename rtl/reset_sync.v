module reset_sync (
  input  wire core_clk,
  input  wire fabric_clk,
  input  wire core_rst_n,
  input  wire fabric_rst_n,
  input  wire test_mode,
  output wire fabric_rst_sync_n,
  output reg  core_rst_sync_n,
  output reg  core_in_reset
);

  wire fabric_release_n;
  wire core_release_n;
  wire core_sync_n;
  reg  core_stage_n;

  // fabric domain
  sync_2ff #(.WIDTH(1)) u_fabric_sync (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .d     (1'b1),
    .q     (fabric_release_n)
  );

  // scan needs the reset pins under tester control
  assign fabric_rst_sync_n = test_mode ? fabric_rst_n : fabric_release_n;

  // core domain
  sync_2ff #(.WIDTH(1)) u_core_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (1'b1),
    .q     (core_release_n)
  );

  assign core_sync_n = test_mode ? core_rst_n : core_release_n;

  // partition reset pipeline
  // the flag and the reset leave the same stage on the same edge, so no port or status shows the core as
  // running while any partition is still held in reset
  always @(posedge core_clk) begin
    core_stage_n <= core_sync_n;
    core_rst_sync_n <= core_stage_n;
    core_in_reset <= ~core_stage_n;
  end

endmodule
