// Pairs the two antennas' rounds into ring words and numbers the sample instants.
module umbriel_round_assembler
  import umbriel_pkg::*;
  import umbriel_event_pkg::*;
#(
  parameter int LANES = 6,
  localparam int CHANNELS = 2 * LANES
) (
  input  logic                clk,
  input  logic                rst_n,

  // CAPTURE, LANE 0 AND LANE 1
  input  logic                cap0_valid,
  output logic                cap0_ready,
  input  logic [31:0]         cap0_word,
  input  logic                cap0_lane_up,
  input  logic                cap1_valid,
  output logic                cap1_ready,
  input  logic [31:0]         cap1_word,
  input  logic                cap1_lane_up,

  // RING WRITE PORTS
  output logic [LANES-1:0]    wr_valid,
  output logic [8:0]          wr_addr,
  output logic [63:0]         wr_data,

  // INSTANTS
  output logic                instant_tick,
  output logic [7:0]          instant_now,
  output logic [5:0]          ring_fill,

  // LANE CONDITIONS
  output logic                round_drop,
  input  logic                status_clear,
  output logic [7:0]          skew_drops,
  output logic [7:0]          skew_paired,   // lane 1 minus lane 0, core cycles
  output logic [1:0]          lane_down,
  output logic                lane_event_valid,
  input  logic                lane_event_ready,
  output event_request_t      lane_event,
  input  logic                stream_held
);

  localparam int DEPTH        = 4;
  localparam int ALIGN_CYCLES = INSTANT_CYCLES / 2;

  typedef struct packed {
    logic [31:0] word;
    logic        start;      // tag not above the previous one
    logic        in_order;   // tag 0 at a start, else previous tag plus one
    logic [7:0]  arrival;
  } entry_t;

  // LANE STATE
  logic [1:0] lane_up;
  logic       lanes_running;
  logic [1:0] up_seen;

  assign lane_up       = {cap1_lane_up, cap0_lane_up};
  assign lanes_running = &lane_up;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      up_seen   <= 2'b00;
      lane_down <= 2'b00;
    end else begin
      up_seen   <= lane_up;
      lane_down <= up_seen & ~lane_up;
    end
  end

  // ARRIVAL CLOCK
  logic [7:0] cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 8'd1;
    end
  end

  // ANTENNA BUFFERS
  // Words are taken as soon as a buffer has room, so the arrival stamp of a
  // round start is its real arrival unless the other antenna is a whole
  // round behind.
  logic [1:0]          take;
  logic [1:0]          pop;
  logic [1:0]          head_valid;
  entry_t              head [2];
  entry_t              buffer [2][DEPTH];
  logic [1:0]          read_pointer [2];
  logic [1:0]          write_pointer [2];
  logic [2:0]          count [2];
  logic [3:0]          last_tag [2];
  logic [1:0]          clear_start;
  logic [31:0]         in_word [2];
  logic [1:0]          in_valid;

  assign in_word  = '{cap0_word, cap1_word};
  assign in_valid = {cap1_valid, cap0_valid};

  always_comb begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      head_valid[antenna] = count[antenna] != 3'd0;
      head[antenna]       = buffer[antenna][read_pointer[antenna]];
    end
  end

  // A lane that is down stops the other lane's words too, which are taken
  // and thrown away so that its FIFO never fills.
  logic out_of_reset;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_of_reset <= 1'b0;
    end else begin
      out_of_reset <= 1'b1;
    end
  end

  assign cap0_ready = out_of_reset && (!lanes_running || count[0] != 3'(DEPTH));
  assign cap1_ready = out_of_reset && (!lanes_running || count[1] != 3'(DEPTH));
  assign take       = in_valid & {cap1_ready, cap0_ready};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        read_pointer[antenna]  <= '0;
        write_pointer[antenna] <= '0;
        count[antenna]         <= '0;
        last_tag[antenna]      <= 4'hF;
      end
    end else if (!lanes_running) begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        read_pointer[antenna]  <= '0;
        write_pointer[antenna] <= '0;
        count[antenna]         <= '0;
        last_tag[antenna]      <= 4'hF;
      end
    end else begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        if (take[antenna]) begin
          write_pointer[antenna] <= write_pointer[antenna] + 2'd1;
          last_tag[antenna]      <= in_word[antenna][31:28];
        end
        if (pop[antenna]) begin
          read_pointer[antenna] <= read_pointer[antenna] + 2'd1;
        end
        count[antenna] <= count[antenna] + 3'(take[antenna]) - 3'(pop[antenna]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      logic [3:0] tag;
      logic       start;

      tag   = in_word[antenna][31:28];
      start = tag <= last_tag[antenna];
      if (take[antenna] && lanes_running) begin
        buffer[antenna][write_pointer[antenna]] <= '{
          word    : in_word[antenna],
          start   : start,
          in_order: start ? tag == 4'd0 : tag == last_tag[antenna] + 4'd1,
          arrival : cycle
        };
      end
      if (clear_start[antenna]) begin
        buffer[antenna][read_pointer[antenna]].start <= 1'b0;
      end
    end
  end

  // PAIRING
  logic       round_open;
  logic       round_good;
  logic [1:0] skip;
  logic [3:0] tag0;
  logic [3:0] tag1;
  logic [7:0] skew;
  logic       skew_large;
  logic       earlier;     // antenna whose round started first
  logic       pair;
  logic       pair_good;
  logic       round_end;
  logic       drop_now;
  logic       next_open;
  logic       next_good;
  logic [1:0] next_skip;

  assign tag0       = head[0].word[31:28];
  assign tag1       = head[1].word[31:28];
  assign skew       = head[0].arrival - head[1].arrival;
  assign skew_large = signed'(skew) > 8'sd48 || signed'(skew) < -8'sd48;
  assign earlier    = signed'(skew) > 8'sd0;

  always_comb begin
    pop         = 2'b00;
    clear_start = 2'b00;
    pair        = 1'b0;
    pair_good   = 1'b0;
    round_end   = 1'b0;
    drop_now    = 1'b0;
    next_open   = round_open;
    next_good   = round_good;
    next_skip   = skip;

    if (skip != 2'b00) begin
      // Skip the unpaired round up to the antenna's next round start
      for (int antenna = 0; antenna < 2; antenna++) begin
        if (skip[antenna] && head_valid[antenna]) begin
          if (head[antenna].start) begin
            next_skip[antenna] = 1'b0;
          end else begin
            pop[antenna] = 1'b1;
          end
        end
      end
    end else if (head_valid == 2'b11) begin
      case ({head[1].start, head[0].start})
        2'b11: begin
          if (skew_large) begin
            pop[earlier]       = 1'b1;
            next_skip[earlier] = 1'b1;
            drop_now           = round_open && round_good || !round_open;
            next_open          = 1'b0;
            next_good          = 1'b0;
          end else begin
            next_open = 1'b1;
            next_good = tag0 == tag1 && head[0].in_order && head[1].in_order;
            drop_now  = round_open && round_good || !next_good;
            if (tag0 == tag1) begin
              pop  = 2'b11;
              pair = 1'b1;
            end else if (tag0 < tag1) begin
              pop[0]         = 1'b1;
              clear_start[1] = 1'b1;
            end else begin
              pop[1]         = 1'b1;
              clear_start[0] = 1'b1;
            end
          end
        end
        2'b01: begin
          pop[1]    = 1'b1;
          next_good = 1'b0;
          drop_now  = round_good;
        end
        2'b10: begin
          pop[0]    = 1'b1;
          next_good = 1'b0;
          drop_now  = round_good;
        end
        default: begin
          if (tag0 == tag1) begin
            pop  = 2'b11;
            pair = 1'b1;
            if (!(head[0].in_order && head[1].in_order)) begin
              next_good = 1'b0;
              drop_now  = round_good;
            end
          end else begin
            pop[tag0 < tag1 ? 0 : 1] = 1'b1;
            next_good = 1'b0;
            drop_now  = round_good;
          end
        end
      endcase

      pair_good = pair && next_good;
      if (pair_good && tag0 == 4'(CHANNELS - 1)) begin
        round_end = 1'b1;
        next_open = 1'b0;
        next_good = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_open <= 1'b0;
      round_good <= 1'b0;
      skip       <= 2'b00;
    end else if (!lanes_running) begin
      round_open <= 1'b0;
      round_good <= 1'b0;
      skip       <= 2'b00;
    end else begin
      round_open <= next_open;
      round_good <= next_good;
      skip       <= next_skip;
    end
  end

  // RING WRITE
  // The words of a round that is dropped later have already gone to the
  // slot of the next instant. That slot holds instant_now - 255, which no
  // reader may use, and the next complete round writes it again.
  logic       write_last;
  logic [7:0] instant_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      instant_write <= '0;
    end else if (round_end && lanes_running) begin
      instant_write <= instant_write + 8'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid   <= '0;
      wr_addr    <= '0;
      wr_data    <= '0;
      write_last <= 1'b0;
    end else begin
      wr_valid   <= '0;
      write_last <= 1'b0;
      if (pair_good && lanes_running) begin
        for (int ring = 0; ring < LANES; ring++) begin
          wr_valid[ring] <= tag0[3:1] == 3'(ring);
        end
        wr_addr    <= {tag0[0], instant_write};
        wr_data    <= {head[1].word, head[0].word};
        write_last <= round_end;
      end
    end
  end

  // INSTANT COUNT
  // A drop is registered before it clears the fill, so that it can never
  // meet the count of the round completed just before it.
  logic drop_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_seen <= 1'b0;
    end else begin
      drop_seen <= drop_now && lanes_running;
    end
  end

  assign round_drop = drop_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      instant_now   <= 8'hFF;
      instant_tick  <= 1'b0;
      ring_fill     <= '0;
    end else begin
      instant_tick <= write_last;
      if (write_last) begin
        instant_now <= instant_now + 8'd1;
        if (ring_fill != 6'(RING_FILL_MIN)) begin
          ring_fill <= ring_fill + 6'd1;
        end
      end
      if (drop_seen || !lanes_running) begin
        ring_fill <= '0;
      end
    end
  end

  // ROUNDS LOST TO LANE SKEW
  // A round that is dropped for skew counts only if it was whole, so that a
  // lane resuming mid-round or stray words between rounds count nothing. It
  // is counted when the antenna's next round start reaches the head.
  logic [1:0] skew_drop;
  logic [1:0] skip_tracked;
  logic [1:0] skip_whole;
  logic [3:0] skip_words [2];
  logic [1:0] skew_loss;

  always_comb begin
    for (int antenna = 0; antenna < 2; antenna++) begin
      skew_drop[antenna] = lanes_running && skip == 2'b00 && head_valid == 2'b11 && head[0].start
                           && head[1].start && skew_large && earlier == 1'(antenna);
      skew_loss[antenna] = lanes_running && skip_tracked[antenna] && skip[antenna] && head_valid[antenna]
                           && head[antenna].start && skip_whole[antenna]
                           && skip_words[antenna] == 4'(CHANNELS);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skip_tracked <= 2'b00;
      skip_whole   <= 2'b00;
      skip_words   <= '{default: '0};
    end else if (!lanes_running) begin
      skip_tracked <= 2'b00;
      skip_whole   <= 2'b00;
      skip_words   <= '{default: '0};
    end else begin
      for (int antenna = 0; antenna < 2; antenna++) begin
        if (skew_drop[antenna]) begin
          skip_tracked[antenna] <= 1'b1;
          skip_whole[antenna]   <= head[antenna].in_order;
          skip_words[antenna]   <= 4'd1;
        end else if (skip_tracked[antenna] && skip[antenna] && head_valid[antenna]) begin
          if (head[antenna].start) begin
            skip_tracked[antenna] <= 1'b0;
          end else begin
            skip_whole[antenna] <= skip_whole[antenna] & head[antenna].in_order;
            if (skip_words[antenna] != 4'hF) begin
              skip_words[antenna] <= skip_words[antenna] + 4'd1;
            end
          end
        end
      end
    end
  end

  // ARRIVAL DIFFERENCE
  // The block sees skew only modulo an instant, so the difference of the
  // last round starts that were paired is kept for the MAC to compare with
  // the skew of its board.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skew_paired <= '0;
    end else if (lanes_running && skip == 2'b00 && head_valid == 2'b11 && head[0].start && head[1].start
                 && !skew_large && tag0 == tag1) begin
      skew_paired <= head[1].arrival - head[0].arrival;
    end
  end

  // The first loss after a reset or a clear raises one event, and later
  // losses only count. A clear in the cycle of a loss counts that loss.
  logic       skew_armed;
  logic       skew_report;
  logic       skew_lane;
  logic       skew_sent;
  logic [7:0] skew_base;
  logic [8:0] skew_sum;
  logic       skew_arm;

  assign skew_base = status_clear ? 8'd0 : skew_drops;
  assign skew_sum  = {1'b0, skew_base} + 9'(skew_loss[0]) + 9'(skew_loss[1]);
  assign skew_arm  = status_clear | skew_armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skew_drops  <= '0;
      skew_armed  <= 1'b1;
      skew_report <= 1'b0;
      skew_lane   <= 1'b0;
    end else begin
      skew_drops <= skew_sum[8] ? 8'hFF : skew_sum[7:0];
      skew_armed <= skew_arm & ~|skew_loss;
      if (|skew_loss && skew_arm && !skew_report) begin
        skew_report <= 1'b1;
        skew_lane   <= !skew_loss[0];
      end else if (skew_sent) begin
        skew_report <= 1'b0;
      end
    end
  end

  // LANE STATUS EVENTS
  // Up and down alternate, so a lane keeps only the count of changes not yet
  // reported. A third change before the first is sent folds into one. No
  // report is loaded while the event stream holds a word at the pins,
  // because a loaded report can no longer fold or let a later up or down
  // report pass a code 3 event.
  logic [1:0] changes [2];
  logic [1:0] reported_up;
  logic       event_lane;
  logic       event_load;

  always_comb begin
    event_load = 1'b0;
    event_lane = 1'b0;
    skew_sent  = 1'b0;
    if ((!lane_event_valid || lane_event_ready) && !stream_held) begin
      if (changes[0] != 2'd0) begin
        event_load = 1'b1;
      end else if (changes[1] != 2'd0) begin
        event_load = 1'b1;
        event_lane = 1'b1;
      end else if (skew_report) begin
        skew_sent = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      changes[0]       <= '0;
      changes[1]       <= '0;
      reported_up      <= 2'b00;
      lane_event_valid <= 1'b0;
      lane_event       <= '0;
    end else begin
      for (int lane = 0; lane < 2; lane++) begin
        logic       changed;
        logic       sent;
        logic [1:0] left;

        changed = up_seen[lane] != lane_up[lane];
        sent    = event_load && event_lane == 1'(lane);
        left    = changes[lane] - 2'(sent);
        if (changed) begin
          changes[lane] <= left == 2'd2 ? 2'd1 : left + 2'd1;
        end else begin
          changes[lane] <= left;
        end
        if (sent) begin
          reported_up[lane] <= !reported_up[lane];
        end
      end

      if (event_load) begin
        lane_event_valid       <= 1'b1;
        lane_event             <= '0;
        lane_event.event_type  <= EVT_LANE_STATUS;
        lane_event.field[15:8] <= reported_up[event_lane] ? 8'd2 : 8'd1;
        lane_event.field[0]    <= event_lane;
      end else if (skew_sent) begin
        lane_event_valid       <= 1'b1;
        lane_event             <= '0;
        lane_event.event_type  <= EVT_LANE_STATUS;
        lane_event.field[15:8] <= 8'd3;
        lane_event.field[0]    <= skew_lane;
      end else if (lane_event_ready) begin
        lane_event_valid <= 1'b0;
      end
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (instant_write == instant_now + 8'd1 || write_last)
        else $error("write instant is not the one after instant_now");
      assert ($countones(wr_valid) <= 1)
        else $error("ring write to more than one ring");
      for (int antenna = 0; antenna < 2; antenna++) begin
        assert (count[antenna] <= 3'(DEPTH))
          else $error("antenna %0d buffer overflow", antenna);
      end
    end
  end
`endif

endmodule
