module stream_dist (
  input  wire          core_clk,
  input  wire [3:0]    core_rst_n,
  input  wire          core_in_reset,
  input  wire          scan_enable,
  input  wire          stream_in_valid,
  output wire          stream_in_ready,
  input  wire [255:0]  stream_in_data,
  output wire          stream_out_valid,
  input  wire          stream_out_ready,
  output wire [255:0]  stream_out_data,
  output wire [7:0]    part_in_valid,
  input  wire [7:0]    part_in_ready,
  output wire [2047:0] part_in_data,
  input  wire [7:0]    part_out_valid,
  output wire [7:0]    part_out_ready,
  input  wire [2047:0] part_out_data,
  input  wire [7:0]    drop,
  output reg           drop_step,
  output reg  [7:0]    drop_gray
);

  // in stages
  wire [767:0]  in_main_bus;
  wire [2:0]    in_forward;
  wire [3:0]    in_full;

  // out stages
  wire [1023:0] out_main_bus;
  wire [3:0]    out_main_full;
  wire [3:0]    out_take;

  reg  [3:0]    drop_sum;
  reg  [4:0]    drop_pending;
  reg  [7:0]    drop_binary;
  wire          drop_step_now;
  wire [7:0]    drop_next;

  assign stream_in_ready = ~in_full[0] & ~core_in_reset;

  // spine stage k serves partition k (lower row) and partition k+4 (upper row). Route bit 0 sends the beat to
  // partition k, bit 1 to partition k+4 and bit 2 on to stage k+1; a route of zero is an empty entry
  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_in
      reg  [255:0] entry0_data;
      reg  [255:0] entry1_data;
      reg  [2:0]   entry0_route;
      reg  [2:0]   entry1_route;
      reg          write_pointer;
      reg          read_pointer;
      wire         entry0_clk;
      wire         entry1_clk;
      wire [255:0] data;
      wire         accept;
      wire [2:0]   part;
      wire [2:0]   route;
      wire         forward_ready;
      wire         full;
      wire [2:0]   head_route;
      wire [255:0] head_data;
      wire         take;
      reg  [1:0]   header_pointer;
      reg  [1:0]   payload_pointer;
      wire [255:0] lower_data;
      wire [255:0] upper_data;

      // Two-entry queue read at its head. A partition's stream_in_ready depends on the beat that it is
      // offered, so the data clock gates open on the accept alone and a take only moves the read pointer. A
      // gate enable that waited for the take would run from the head register through the partition and back
      // in one cycle.
      assign full = (|entry0_route) & (|entry1_route);
      assign head_route = read_pointer ? entry1_route : entry0_route;
      assign head_data = read_pointer ? entry1_data : entry0_data;

      // Each destination of the head entry has its own copy of the read pointer, which toggles with it, and
      // its own select of the beat: index 0 serves partition k, index 1 partition k+4, and the read pointer
      // itself the route and the next stage. A partition decides its ready from the kind and site of the beat
      // (bits 255:254 and 248:242) in the cycle that the beat is offered, so those bits have a pointer copy of
      // their own (run T10: one pointer selected the whole beat for all three destinations through a tree of
      // six buffers, 250 ps, and a partition's site input missed by 204.5 ps). Keep stops synthesis from
      // merging the copies.
      assign lower_data[255:242] = header_pointer[0] ? entry1_data[255:242] : entry0_data[255:242];
      assign lower_data[241:0] = payload_pointer[0] ? entry1_data[241:0] : entry0_data[241:0];
      assign upper_data[255:242] = header_pointer[1] ? entry1_data[255:242] : entry0_data[255:242];
      assign upper_data[241:0] = payload_pointer[1] ? entry1_data[241:0] : entry0_data[241:0];

      // stage input
      if (k == 0) begin : g_port
        assign data = stream_in_data;
        assign accept = stream_in_valid & stream_in_ready;
      end else begin : g_spine
        assign data = in_main_bus[256*(k-1) +: 256];
        assign accept = in_forward[k-1] & ~full;
      end

      // header decode
      assign part = data[253:251];
      if (k == 3) begin : g_last
        assign route = {1'b0, part[2], ~part[2]} & {3{accept}};
        assign forward_ready = 1'b0;
      end else begin : g_route
        assign route[0] = accept & (part == k);
        assign route[1] = accept & (part == k + 4);
        assign route[2] = accept & (part != k) & (part != k + 4);
        assign forward_ready = ~in_full[k+1];
      end

      assign take = (head_route[0] & part_in_ready[k]) | (head_route[1] & part_in_ready[k+4]) | (head_route[2] & forward_ready);

      // an accept always writes the free entry, and a take always empties the other one
      always @(posedge core_clk) begin
        if (!core_rst_n[k]) begin
          entry0_route <= 3'b000;
          entry1_route <= 3'b000;
          write_pointer <= 1'b0;
          read_pointer <= 1'b0;
        end else begin
          if (accept & ~write_pointer) begin
            entry0_route <= route;
          end else if (take & ~read_pointer) begin
            entry0_route <= 3'b000;
          end
          if (accept & write_pointer) begin
            entry1_route <= route;
          end else if (take & read_pointer) begin
            entry1_route <= 3'b000;
          end
          if (accept) begin
            write_pointer <= ~write_pointer;
          end
          if (take) begin
            read_pointer <= ~read_pointer;
          end
        end
      end

      (* keep *)
      always @(posedge core_clk) begin
        if (!core_rst_n[k]) begin
          header_pointer <= 2'b00;
          payload_pointer <= 2'b00;
        end else if (take) begin
          header_pointer <= ~header_pointer;
          payload_pointer <= ~payload_pointer;
        end
      end

      clock_gate u_entry0_gate (
        .clk         (core_clk),
        .enable      (accept & ~write_pointer),
        .test_enable (scan_enable),
        .gated_clk   (entry0_clk)
      );

      clock_gate u_entry1_gate (
        .clk         (core_clk),
        .enable      (accept & write_pointer),
        .test_enable (scan_enable),
        .gated_clk   (entry1_clk)
      );

      always @(posedge entry0_clk) begin
        entry0_data <= data;
      end

      always @(posedge entry1_clk) begin
        entry1_data <= data;
      end

      if (k < 3) begin : g_forward
        assign in_main_bus[256*k +: 256] = head_data;
        assign in_forward[k] = head_route[2];
      end

      assign in_full[k] = full;
      assign part_in_valid[k] = head_route[0];
      assign part_in_valid[k+4] = head_route[1];
      assign part_in_data[256*k +: 256] = lower_data;
      assign part_in_data[256*(k+4) +: 256] = upper_data;
    end
  endgenerate

  // out merge
  // node k merges partitions k and k+4 with the main register of node k+1, which it reads directly. Under full
  // load node k grants its two partitions once each and then the stream from the east once for every partition
  // east of it, so each partition gets one beat in eight
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_out
      reg  [255:0] main_data;
      reg  [255:0] skid_data;
      reg          main_valid;
      reg          skid_valid;
      wire         main_clk;
      wire         skid_clk;
      wire         open;
      wire         valid_lower;
      wire         valid_upper;
      wire         grant_lower;
      wire         grant_upper;
      wire         merge_valid;
      wire [255:0] merge_data;
      wire         main_free;

      assign open = ~skid_valid;
      assign valid_lower = part_out_valid[k];
      assign valid_upper = part_out_valid[k+4];

      if (k == 3) begin : g_end
        reg turn;

        assign grant_lower = open & valid_lower & (~turn | ~valid_upper);
        assign grant_upper = open & valid_upper & (turn | ~valid_lower);
        assign merge_valid = grant_lower | grant_upper;
        assign merge_data = ({256{grant_lower}} & part_out_data[256*k +: 256]) | ({256{grant_upper}} & part_out_data[256*(k+4) +: 256]);

        always @(posedge core_clk) begin
          if (!core_rst_n[k]) begin
            turn <= 1'b0;
          end else if (merge_valid) begin
            turn <= grant_lower;
          end
        end
      end else begin : g_node
        localparam [2:0] LAST_RUN = 5 - 2 * k;
        localparam [1:0] TURN_LOWER = 2'd0;
        localparam [1:0] TURN_UPPER = 2'd1;
        localparam [1:0] TURN_EAST = 2'd2;
        reg  [1:0]   turn;
        reg  [2:0]   east_run;
        wire         valid_east;
        wire         grant_east;

        assign valid_east = out_main_full[k+1];
        assign grant_lower = open & valid_lower & ((turn == TURN_LOWER) | ((turn == TURN_UPPER) & ~valid_upper & ~valid_east) | ((turn == TURN_EAST) & ~valid_east));
        assign grant_upper = open & valid_upper & ((turn == TURN_UPPER) | ((turn == TURN_EAST) & ~valid_east & ~valid_lower) | ((turn == TURN_LOWER) & ~valid_lower));
        assign grant_east = open & valid_east & ((turn == TURN_EAST) | ((turn == TURN_LOWER) & ~valid_lower & ~valid_upper) | ((turn == TURN_UPPER) & ~valid_upper));
        assign merge_valid = grant_lower | grant_upper | grant_east;
        assign merge_data = ({256{grant_lower}} & part_out_data[256*k +: 256]) | ({256{grant_upper}} & part_out_data[256*(k+4) +: 256]) | ({256{grant_east}} & out_main_bus[256*(k+1) +: 256]);
        assign out_take[k+1] = grant_east;

        // a grant to the east stream off its turn fills an idle slot and does not count
        always @(posedge core_clk) begin
          if (!core_rst_n[k]) begin
            turn <= TURN_LOWER;
            east_run <= 3'd0;
          end else if (grant_lower) begin
            turn <= TURN_UPPER;
          end else if (grant_upper) begin
            turn <= TURN_EAST;
            east_run <= 3'd0;
          end else if (grant_east & (turn == TURN_EAST)) begin
            if (east_run == LAST_RUN) begin
              turn <= TURN_LOWER;
            end
            east_run <= east_run + 3'd1;
          end
        end
      end

      assign part_out_ready[k] = grant_lower;
      assign part_out_ready[k+4] = grant_upper;

      // node skid stage
      if (k == 0) begin : g_port_take
        assign out_take[0] = main_valid & stream_out_ready;
      end

      assign main_free = ~main_valid | out_take[k];

      always @(posedge core_clk) begin
        if (!core_rst_n[k]) begin
          main_valid <= 1'b0;
          skid_valid <= 1'b0;
        end else if (main_free) begin
          main_valid <= skid_valid | merge_valid;
          skid_valid <= 1'b0;
        end else if (merge_valid) begin
          skid_valid <= 1'b1;
        end
      end

      clock_gate u_main_gate (
        .clk         (core_clk),
        .enable      (main_free & (skid_valid | merge_valid)),
        .test_enable (scan_enable),
        .gated_clk   (main_clk)
      );

      clock_gate u_skid_gate (
        .clk         (core_clk),
        .enable      (merge_valid & ~main_free),
        .test_enable (scan_enable),
        .gated_clk   (skid_clk)
      );

      always @(posedge main_clk) begin
        main_data <= skid_valid ? skid_data : merge_data;
      end

      always @(posedge skid_clk) begin
        skid_data <= merge_data;
      end

      assign out_main_bus[256*k +: 256] = main_data;
      assign out_main_full[k] = main_valid;
    end
  endgenerate

  assign stream_out_valid = out_main_full[0];
  assign stream_out_data = out_main_bus[255:0];

  // drop counter
  // drops from partitions at different distances can land in one cycle, so they are summed into a pending count
  // and the Gray counter steps at most once a cycle. The pending count stays below the number of beats held in
  // the spine and port registers, far below its limit of 31. The column stages register the drop pulses.
  assign drop_step_now = (drop_pending != 5'd0);
  assign drop_next = drop_binary + 8'd1;

  always @(posedge core_clk) begin
    if (!core_rst_n[0]) begin
      drop_sum <= 4'd0;
      drop_pending <= 5'd0;
      drop_binary <= 8'd0;
      drop_gray <= 8'd0;
      drop_step <= 1'b0;
    end else begin
      drop_sum <= {3'd0, drop[0]} + {3'd0, drop[1]} + {3'd0, drop[2]} + {3'd0, drop[3]} + {3'd0, drop[4]} + {3'd0, drop[5]} + {3'd0, drop[6]} + {3'd0, drop[7]};
      drop_pending <= drop_pending + {1'b0, drop_sum} - {4'd0, drop_step_now};
      drop_step <= drop_step_now;
      if (drop_step_now) begin
        drop_binary <= drop_next;
        drop_gray <= drop_next ^ {1'b0, drop_next[7:1]};
      end
    end
  end

endmodule
