// Ring read schedule of the detector lane, one instant at a time.
module umbriel_lane_reader
  import umbriel_lane_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        instant_tick,
  input  logic [7:0]  instant_now,
  input  logic [5:0]  ring_fill,
  input  logic [15:0] cfg_detect_threshold,
  input  logic [11:0] cfg_capture_margin,
  input  logic        instant_done,

  output logic        det_req,
  output logic [8:0]  det_addr,
  input  logic        det_gnt,
  input  logic        det_rvalid,
  input  logic [63:0] det_rdata,

  output logic        instant_start,
  output logic        instant_clear,   // restart the sliding sums
  output logic [7:0]  instant,
  output logic [5:0]  fill,
  output logic [7:0]  threshold_autocorr,
  output logic [10:0] threshold_filter,  // scaled by FILTER_SCALE
  output logic [11:0] margin,

  output logic        early_valid,     // ret_valid and ret_slot one cycle ahead
  output logic [5:0]  early_slot,
  output logic        ret_valid,
  output logic        ret_channel,
  output logic [5:0]  ret_slot,
  output logic [63:0] ret_word,
  output logic [63:0] word_new,        // instant n
  output logic [63:0] word_old,        // instant n-32
  output logic [63:0] word_mid         // instant n-16
);

  // PENDING INSTANT
  // A tick that finds the lane busy waits here. A second one overwrites it and
  // the lost instant restarts the sliding sums.
  logic        pend_valid;
  logic [7:0]  pend_instant;
  logic [5:0]  pend_fill;
  logic [15:0] pend_threshold;
  logic [11:0] pend_margin;
  logic        lost;
  logic        last_valid;
  logic        busy;
  logic [7:0]  last_instant;
  logic        start_now;

  assign start_now = !busy && pend_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid     <= 1'b0;
      pend_instant   <= '0;
      pend_fill      <= '0;
      pend_threshold <= '0;
      pend_margin    <= '0;
      lost           <= 1'b0;
    end else begin
      if (instant_tick) begin
        pend_valid     <= 1'b1;
        pend_instant   <= instant_now;
        pend_fill      <= ring_fill;
        pend_threshold <= cfg_detect_threshold;
        pend_margin    <= cfg_capture_margin;
        if (pend_valid && !start_now) begin
          lost <= 1'b1;
        end
      end else if (start_now) begin
        pend_valid <= 1'b0;
      end
      if (start_now) begin
        lost <= 1'b0;
      end
    end
  end

  // INSTANT CONTEXT
  logic [7:0] filter_raw;
  logic [7:0] instant_next;

  assign instant_next = pend_instant - 8'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy               <= 1'b0;
      instant_start      <= 1'b0;
      instant_clear      <= 1'b0;
      instant            <= '0;
      fill               <= '0;
      threshold_autocorr <= '0;
      filter_raw         <= '0;
      margin             <= '0;
      last_valid         <= 1'b0;
      last_instant       <= '0;
    end else begin
      instant_start <= start_now;
      if (start_now) begin
        busy               <= 1'b1;
        instant            <= pend_instant;
        fill               <= pend_fill;
        threshold_autocorr <= pend_threshold[7:0];
        filter_raw         <= pend_threshold[15:8];
        margin             <= pend_margin;
        instant_clear      <= lost || !last_valid || pend_fill <= 6'd1 || instant_next != last_instant;
        last_valid         <= 1'b1;
        last_instant       <= pend_instant;
      end else if (instant_done) begin
        busy <= 1'b0;
      end
    end
  end

  // The scaled threshold is first used by the filter test, long after the
  // instant starts, so the constant multiplication gets a cycle of its own.
  logic [SCALE_SHIFT+18:0] filter_product;

  assign filter_product = (SCALE_SHIFT+19)'(filter_raw) * (SCALE_SHIFT+19)'(FILTER_SCALE)
                        + (SCALE_SHIFT+19)'(1 << (SCALE_SHIFT - 1));

  always_ff @(posedge clk) begin
    threshold_filter <= filter_product[SCALE_SHIFT +: 11];
  end

  // SLOT SEQUENCE
  // Slots 0 to 2 fetch instants n, n-32 and n-16, slots 3 to 34 the taps
  // n-31 to n in order. Slots 18 and 34 reuse the words of slots 2 and 0.
  logic       issuing;
  logic       channel;
  logic [5:0] slot;
  logic       slot_reused;
  logic       advance;
  logic       next_issuing;
  logic       next_channel;
  logic [5:0] next_slot;
  logic [7:0] next_instant;

  function automatic logic [7:0] slot_offset(logic [5:0] index);
    case (index)
      6'd0:    return 8'd0;
      6'd1:    return 8'd32;
      6'd2:    return 8'd16;
      default: return 8'(6'd34 - index);
    endcase
  endfunction

  function automatic logic reused(logic [5:0] index);
    return index == 6'(MID_SLOT) || index == 6'(LAST_SLOT);
  endfunction

  assign slot_reused = reused(slot);
  assign advance     = issuing && (slot_reused || det_gnt);

  always_comb begin
    next_issuing = issuing;
    next_channel = channel;
    next_slot    = slot;
    next_instant = instant;
    if (start_now) begin
      next_issuing = 1'b1;
      next_channel = 1'b0;
      next_slot    = '0;
      next_instant = pend_instant;
    end else if (advance) begin
      if (slot != 6'(LAST_SLOT)) begin
        next_slot = slot + 6'd1;
      end else if (!channel) begin
        next_channel = 1'b1;
        next_slot    = '0;
      end else begin
        next_issuing = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing  <= 1'b0;
      channel  <= 1'b0;
      slot     <= '0;
      det_req  <= 1'b0;
      det_addr <= '0;
    end else begin
      issuing  <= next_issuing;
      channel  <= next_channel;
      slot     <= next_slot;
      det_req  <= next_issuing && !reused(next_slot);
      det_addr <= {next_channel, next_instant - slot_offset(next_slot)};
    end
  end

  // RETURN PATH
  // The tags travel beside the ring's two-cycle read latency.
  logic [1:0] tag_valid;
  logic [1:0] tag_channel;
  logic [1:0] tag_reused;
  logic [5:0] tag_slot [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      ret_valid <= 1'b0;
    end else begin
      tag_valid <= {tag_valid[0], advance};
      ret_valid <= tag_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    tag_channel <= {tag_channel[0], channel};
    tag_reused  <= {tag_reused[0], slot_reused};
    tag_slot[0] <= slot;
    tag_slot[1] <= tag_slot[0];
    ret_channel <= tag_channel[1];
    ret_slot    <= tag_slot[1];
    if (tag_reused[1]) begin
      ret_word <= tag_slot[1] == 6'(MID_SLOT) ? word_mid : word_new;
    end else begin
      ret_word <= det_rdata;
    end
  end

  assign early_valid = tag_valid[1];
  assign early_slot  = tag_slot[1];

  // WORD STORE
  always_ff @(posedge clk) begin
    if (tag_valid[1] && !tag_reused[1]) begin
      case (tag_slot[1])
        6'd0: word_new <= det_rdata;
        6'd1: word_old <= det_rdata;
        6'd2: word_mid <= det_rdata;
        default: ;
      endcase
    end
  end

  // CHECKS
`ifndef SYNTHESIS
  logic [7:0] stall_cycles;
  logic       tick_waited;
  logic       started_late;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stall_cycles <= '0;
      tick_waited  <= 1'b0;
      started_late <= 1'b0;
    end else begin
      if (start_now) begin
        stall_cycles <= '0;
        started_late <= tick_waited;
      end else if (det_req && !det_gnt && stall_cycles != 8'hff) begin
        stall_cycles <= stall_cycles + 8'd1;
      end
      if (instant_tick) begin
        tick_waited <= busy;
      end
    end
  end

  // Two stalls per instant are the round assembler's ring writes. An instant
  // that itself started late may pass on its delay.
  assert property (@(posedge clk) disable iff (!rst_n)
                   instant_tick && busy |-> stall_cycles > 8'd2 || started_late)
    else $error("instant tick while the previous instant is still in progress");
  assert property (@(posedge clk) disable iff (!rst_n) instant_tick |-> !pend_valid || start_now)
    else $error("instant lost: two ticks arrived while the lane was busy");
  assert property (@(posedge clk) disable iff (!rst_n) tag_valid[1] && !tag_reused[1] |-> det_rvalid)
    else $error("ring read data missing two cycles after a grant");
`endif

endmodule
