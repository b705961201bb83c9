module sequencer_stages (
  input  wire        core_clk,
  input  wire        core_release_n,
  input  wire [7:0]  seq_grid,
  input  wire [23:0] seq_eps,
  input  wire [23:0] seq_c0,
  input  wire [23:0] seq_c1,
  input  wire        seq_sweep_active,
  input  wire        seq_cmd_valid,
  input  wire        seq_cmd_kind,
  input  wire        seq_cmd_parity,
  input  wire [1:0]  seq_cmd_group,
  output wire [7:0]  group_done,
  output wire [7:0]  drop,
  output wire [3:0]  column_rst_n,
  output wire [31:0] column_grid,
  output wire [95:0] column_eps,
  output wire [95:0] column_c0,
  output wire [95:0] column_c1,
  output wire [3:0]  column_sweep_active,
  output wire [3:0]  column_cmd_valid,
  output wire [3:0]  column_cmd_kind,
  output wire [3:0]  column_cmd_parity,
  output wire [7:0]  column_cmd_group,
  input  wire [7:0]  partition_done,
  input  wire [7:0]  partition_drop
);

  // returned flags, column k holding {columns k+1..3, partition k+4, partition k} from bit k*(9-k) up
  wire [19:0] done_chain;
  wire [19:0] drop_chain;

  // stage k stands at column k and serves partitions k and k+4. Each stage takes the outputs of the stage to
  // its west, so every hop spans one column pitch and column k sees the sequencer k+1 cycles late
  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_column
      localparam OFFSET = k * (9 - k);
      localparam WIDTH = 8 - 2 * k;

      reg              rst_n;
      reg  [7:0]       grid;
      reg  [23:0]      eps;
      reg  [23:0]      c0;
      reg  [23:0]      c1;
      reg              sweep_active;
      reg              cmd_valid;
      reg              cmd_kind;
      reg              cmd_parity;
      reg  [1:0]       cmd_group;
      reg  [WIDTH-1:0] done_return;
      reg  [WIDTH-1:0] drop_return;

      // outward
      if (k == 0) begin : g_first
        always @(posedge core_clk) begin
          rst_n <= core_release_n;
          grid <= seq_grid;
          eps <= seq_eps;
          c0 <= seq_c0;
          c1 <= seq_c1;
          sweep_active <= seq_sweep_active;
          cmd_valid <= seq_cmd_valid;
          cmd_kind <= seq_cmd_kind;
          cmd_parity <= seq_cmd_parity;
          cmd_group <= seq_cmd_group;
        end
      end else begin : g_next
        always @(posedge core_clk) begin
          rst_n <= column_rst_n[k-1];
          grid <= column_grid[8*(k-1) +: 8];
          eps <= column_eps[24*(k-1) +: 24];
          c0 <= column_c0[24*(k-1) +: 24];
          c1 <= column_c1[24*(k-1) +: 24];
          sweep_active <= column_sweep_active[k-1];
          cmd_valid <= column_cmd_valid[k-1];
          cmd_kind <= column_cmd_kind[k-1];
          cmd_parity <= column_cmd_parity[k-1];
          cmd_group <= column_cmd_group[2*(k-1) +: 2];
        end
      end

      assign column_rst_n[k] = rst_n;
      assign column_grid[8*k +: 8] = grid;
      assign column_eps[24*k +: 24] = eps;
      assign column_c0[24*k +: 24] = c0;
      assign column_c1[24*k +: 24] = c1;
      assign column_sweep_active[k] = sweep_active;
      assign column_cmd_valid[k] = cmd_valid;
      assign column_cmd_kind[k] = cmd_kind;
      assign column_cmd_parity[k] = cmd_parity;
      assign column_cmd_group[2*k +: 2] = cmd_group;

      // return
      if (k == 3) begin : g_last
        always @(posedge core_clk) begin
          done_return <= {partition_done[7], partition_done[3]};
          drop_return <= {partition_drop[7], partition_drop[3]};
        end
      end else begin : g_pass
        always @(posedge core_clk) begin
          done_return <= {done_chain[(k+1)*(8-k) +: WIDTH-2], partition_done[k+4], partition_done[k]};
          drop_return <= {drop_chain[(k+1)*(8-k) +: WIDTH-2], partition_drop[k+4], partition_drop[k]};
        end
      end

      assign done_chain[OFFSET +: WIDTH] = done_return;
      assign drop_chain[OFFSET +: WIDTH] = drop_return;
    end
  endgenerate

  // column 0 holds the flags as {p7, p3, p6, p2, p5, p1, p4, p0}
  assign group_done = {done_chain[7], done_chain[5], done_chain[3], done_chain[1], done_chain[6], done_chain[4], done_chain[2], done_chain[0]};
  assign drop = {drop_chain[7], drop_chain[5], drop_chain[3], drop_chain[1], drop_chain[6], drop_chain[4], drop_chain[2], drop_chain[0]};

endmodule
