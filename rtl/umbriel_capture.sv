// DDR capture, word alignment and clock crossing of one sample lane.
module umbriel_capture #(
  parameter int LANES = 6,
  localparam int CHANNELS = 2 * LANES
) (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic        frame,
  input  logic [7:0]  data,

  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        cap_valid,
  input  logic        cap_ready,
  output logic [31:0] cap_word,
  output logic        cap_lane_up,
  input  logic        status_clear,
  output logic [7:0]  framing_errors,
  output logic [7:0]  tag_errors,
  output logic [7:0]  words_dropped
);

  // GRAY CODE
  function automatic logic [7:0] to_gray(input logic [7:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [7:0] from_gray(input logic [7:0] value);
    logic [7:0] result;
    result[7] = value[7];
    for (int bit_index = 6; bit_index >= 0; bit_index--) begin
      result[bit_index] = result[bit_index + 1] ^ value[bit_index];
    end
    return result;
  endfunction

  // PIN FLOPS
  // Nothing sits between the pins and these flops. The library has no
  // falling-edge flop, so the second byte is taken on the inverted clock.
  logic       lane_clk_inverted;
  logic [7:0] rise_data;
  logic       rise_frame;
  logic [7:0] fall_data;
  logic       fall_frame;

  umbriel_clock_inv u_clock_inv (
    .clk_in (lane_clk),
    .clk_out(lane_clk_inverted)
  );

  always_ff @(posedge lane_clk) begin
    rise_data  <= data;
    rise_frame <= frame;
  end

  always_ff @(posedge lane_clk_inverted) begin
    fall_data  <= data;
    fall_frame <= frame;
  end

  // BYTE PAIRS
  // The falling-edge byte is retimed here, half a lane cycle after capture.
  logic [15:0] pair_data;
  logic [1:0]  pair_frame;

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      pair_data  <= '0;
      pair_frame <= 2'b00;
    end else begin
      pair_data  <= {rise_data, fall_data};
      pair_frame <= {rise_frame, fall_frame};
    end
  end

  // WORD ALIGNMENT
  logic        half_valid;
  logic [15:0] half_data;
  logic        word_valid;
  logic        word_tag_ok;
  logic        word_in_order;
  logic [31:0] word_data;
  logic        framing_event;
  logic        tag_known;      // an in-range tag seen since the lane reset
  logic [3:0]  expected_tag;
  logic [3:0]  half_tag;
  logic        half_tag_ok;

  assign half_tag    = half_data[15:12];
  assign half_tag_ok = {1'b0, half_tag} < 5'(CHANNELS);

  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      half_valid    <= 1'b0;
      half_data     <= '0;
      word_valid    <= 1'b0;
      word_tag_ok   <= 1'b0;
      word_in_order <= 1'b0;
      word_data     <= '0;
      framing_event <= 1'b0;
      tag_known     <= 1'b0;
      expected_tag  <= '0;
    end else begin
      word_valid    <= 1'b0;
      framing_event <= 1'b0;
      case (pair_frame)
        2'b11: begin
          framing_event <= half_valid;
          half_valid    <= 1'b1;
          half_data     <= pair_data;
        end
        2'b00: begin
          if (half_valid) begin
            word_valid    <= 1'b1;
            word_tag_ok   <= half_tag_ok;
            word_in_order <= !tag_known || half_tag == 4'd0 || half_tag == expected_tag;
            word_data     <= {half_data, pair_data};
            if (half_tag_ok) begin
              tag_known    <= 1'b1;
              expected_tag <= half_tag + 4'd1;
            end
          end
          half_valid <= 1'b0;
        end
        default: begin
          framing_event <= 1'b1;
          half_valid    <= 1'b0;
        end
      endcase
    end
  end

  // FIFO
  logic fifo_accept;
  logic fifo_restart;
  logic write_running;
  logic read_linked;
  logic tag_event;
  logic drop_event;
  logic write_started;

  umbriel_async_fifo #(.WIDTH(32), .DEPTH(16)) u_fifo (
    .wr_clk     (lane_clk),
    .wr_rst_n   (lane_rst_n),
    .wr_valid   (word_valid & word_tag_ok),
    .wr_data    (word_data),
    .wr_accept  (fifo_accept),
    .wr_running (write_running),
    .wr_restart (fifo_restart),
    .rd_clk     (core_clk),
    .rd_rst_n   (core_rst_n),
    .rd_valid   (cap_valid),
    .rd_ready   (cap_ready),
    .rd_data    (cap_word),
    .rd_running (cap_lane_up),
    .rd_linked  (read_linked)
  );

  // A word out of order still goes to the FIFO, because the round assembler
  // needs it to drop the whole round on both antennas.
  assign tag_event  = word_valid & (~word_tag_ok | ~word_in_order);
  assign drop_event = word_valid & word_tag_ok & ~fifo_accept & write_started;

  // Words that arrive after a lane reset and before the write side first
  // runs belong to the partial round that the reset drops, so they are not
  // counted. A core reset alone leaves the flag set.
  always_ff @(posedge lane_clk or negedge lane_rst_n) begin
    if (!lane_rst_n) begin
      write_started <= 1'b0;
    end else if (write_running) begin
      write_started <= 1'b1;
    end
  end

  // LANE EVENT COUNTERS
  // Free-running Gray counts, cleared with the FIFO's write pointer when the
  // write side restarts. The core side adds up their differences. Like the
  // pointer they have no reset, so that a lane reset cannot change them
  // while the core still reads them.
  logic [7:0] framing_gray;
  logic [7:0] tag_gray;
  logic [7:0] drop_gray;

  always_ff @(posedge lane_clk) begin
    if (fifo_restart) begin
      framing_gray <= {7'd0, framing_event};
      tag_gray     <= {7'd0, tag_event};
      drop_gray    <= {7'd0, drop_event};
    end else begin
      if (framing_event) begin
        framing_gray <= to_gray(from_gray(framing_gray) + 8'd1);
      end
      if (tag_event) begin
        tag_gray <= to_gray(from_gray(tag_gray) + 8'd1);
      end
      // While the write side is held the core reads no count, so the drop
      // count stops at 255 rather than wrap past the core's last reading.
      if (drop_event && (write_running || from_gray(drop_gray) != 8'hFF)) begin
        drop_gray <= to_gray(from_gray(drop_gray) + 8'd1);
      end
    end
  end

  // CORE STATUS COUNTERS
  // Counts are added only while the write side is seen requesting. The write
  // side clears them a lane cycle before it raises the request again. Like
  // the FIFO's synchronizers, this one has no reset.
  logic [23:0] counts_at_core;
  logic [7:0]  framing_seen;
  logic [7:0]  tag_seen;
  logic [7:0]  drop_seen;

  umbriel_sync_bit #(.WIDTH(24), .RESET_VALUE(1'b0)) u_sync_counts (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    ({framing_gray, tag_gray, drop_gray}),
    .q    (counts_at_core)
  );

  function automatic logic [7:0] saturating_add(input logic [7:0] total, input logic [7:0] step);
    logic [8:0] sum;
    sum = {1'b0, total} + {1'b0, step};
    return sum[8] ? 8'hFF : sum[7:0];
  endfunction

  logic [7:0] framing_count;
  logic [7:0] tag_count;
  logic [7:0] drop_count;
  logic [7:0] framing_step;
  logic [7:0] tag_step;
  logic [7:0] drop_step;

  assign framing_count = from_gray(counts_at_core[23:16]);
  assign tag_count     = from_gray(counts_at_core[15:8]);
  assign drop_count    = from_gray(counts_at_core[7:0]);
  assign framing_step  = read_linked ? framing_count - framing_seen : 8'd0;
  assign tag_step      = read_linked ? tag_count - tag_seen : 8'd0;
  assign drop_step     = read_linked ? drop_count - drop_seen : 8'd0;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      framing_seen   <= '0;
      tag_seen       <= '0;
      drop_seen      <= '0;
      framing_errors <= '0;
      tag_errors     <= '0;
      words_dropped  <= '0;
    end else begin
      if (read_linked) begin
        framing_seen <= framing_count;
        tag_seen     <= tag_count;
        drop_seen    <= drop_count;
      end else if (!cap_lane_up) begin
        framing_seen <= '0;
        tag_seen     <= '0;
        drop_seen    <= '0;
      end

      if (status_clear) begin
        framing_errors <= framing_step;
        tag_errors     <= tag_step;
        words_dropped  <= drop_step;
      end else begin
        framing_errors <= saturating_add(framing_errors, framing_step);
        tag_errors     <= saturating_add(tag_errors, tag_step);
        words_dropped  <= saturating_add(words_dropped, drop_step);
      end
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  assert property (@(posedge lane_clk) disable iff (!lane_rst_n) fifo_accept |-> write_running);
`endif

endmodule
