// Detection and capture rules, packet tracking and the flag queue of the lane.
module umbriel_lane_decision
  import umbriel_pkg::*;
  import umbriel_lane_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [2:0]               lane_id,

  input  logic                     judge_valid,
  input  logic                     judge_channel,
  input  logic                     judge_judged,
  input  logic                     judge_qualified,
  input  logic                     judge_periodic,
  input  logic                     judge_strong,
  input  logic                     judge_quiet,
  input  logic                     judge_stepped,
  input  logic                     judge_steady,
  input  logic                     judge_paired,
  input  logic [7:0]               judge_start,
  input  logic [STRENGTH_BITS-1:0] judge_strength,
  input  logic [STRENGTH_BITS-1:0] judge_strength_high,
  input  logic [STRENGTH_BITS-1:0] judge_strength_window,
  input  logic [15:0]              judge_p_re,
  input  logic [15:0]              judge_p_im,
  input  logic [11:0]              margin,
  input  logic [1:0]               chan_open,

  input  logic                     abort_valid,
  input  logic [CH_BITS-1:0]       abort_channel,
  input  logic [EPOCH_BITS-1:0]    abort_epoch,

  output logic                     instant_done,

  output logic                     flag_valid,
  input  logic                     flag_ready,
  output logic [CH_BITS-1:0]       flag_channel,
  output logic                     flag_capture,
  output logic [7:0]               flag_start,
  output logic [15:0]              flag_p_re,
  output logic [15:0]              flag_p_im,
  output logic [STRENGTH_BITS-1:0] flag_strength
);

  localparam int FLAG_BITS = CH_BITS + 1 + 8 + 16 + 16 + STRENGTH_BITS;

  // JUDGEMENTS
  // Each channel's judgement waits here while the flag queue is full, so the
  // instant ends only when both channels are decided. The start instant is
  // common to both and holds until then.
  logic [1:0]               held;
  logic [1:0]               held_qualified;
  logic [1:0]               held_steady;
  logic [STRENGTH_BITS-1:0] held_strength [2];
  logic [STRENGTH_BITS-1:0] held_strength_high [2];
  logic [15:0]              held_p_re [2];
  logic [15:0]              held_p_im [2];

  // PACKET TRACKING
  logic [1:0]               tracking;
  logic [STRENGTH_BITS-1:0] reference [2];    // running peak, frozen at the LTF
  logic [1:0]               provisional;      // reference read across a gain step
  logic [9:0]               age [2];          // instants since the estimated start
  logic [EPOCH_BITS-1:0]    epoch [2];        // follows the restart controller's count
  logic [1:0]               outstanding;      // flag not yet accepted
  logic [1:0]               dropped;          // tracked epoch aborted since the last decision
  logic [2:0]               settle [2];       // cycles until chan_open follows the flag

  // HOLD AFTER A REFILL
  // Every refill of the sliding sums shows up as unjudged instants. A first
  // window that is strongly periodic lies inside an STF whose start is gone.
  // Otherwise the channel is watched, and the hold reference keeps the lowest
  // window energy of the watch. A watched match is a new preamble if its
  // window energy lies HOLD_RISE_HIGH over that reference, or HOLD_RISE_FIRST
  // over it with no filter pass 15 to 17 judged instants before the match. A
  // match on the lag-16 path is also new when fewer than HOLD_STEADY strong
  // instants end with it and it ends a ramp, a lag-16 run of HOLD_RAMP with
  // the energy HOLD_RISE over the reference. After a quiet first window a
  // rise of HOLD_RISE_FIRST does too, and so does a run of HOLD_RAMP with the
  // reference HOLD_DIP under the first window and the match together. The
  // STF on air after its sign-change dip was already in the first judged
  // window, so its energy stays level and it reaches its first match with no
  // rise or after a short run. A new preamble's window fills during its
  // ramp, and where it follows another packet's tail, that tail leaves the
  // window first, so the energy dips between the first window and the match.
  // An echo changes the window energy of the STF on air inside the dip, so no
  // one of these signs alone marks a new preamble. A preamble that starts 10
  // to 16 instants after the refill already holds two STF peaks in the first
  // judged window, so its rise can be small, and no filter pass of it is
  // judged before its first match. A window across a gain step spoils the
  // first match of a new preamble, so after one the strong run may be long,
  // and a quiet window must have been judged since the refill. The same quiet
  // window is needed on an open channel, where the dip of a weaker STF under
  // the held one breaks the run. Any other match holds the channel
  // until its lag-16 test has failed on HOLD_QUIET judged instants in a row.
  // A held channel flags only a packet that beats the hold reference by the
  // capture margin, because that packet started after the refill. The
  // reference starts from the window's energy, which does not depend on the
  // filter's alignment. The state is updated as the judgement arrives, which
  // leaves the flag path one flop deep.
  //
  // A hold that lasts HOLD_LIMIT judged instants is a tone's, and a weaker
  // preamble's STF may be on air under it. The channel is then watched again,
  // where only a lag-16 run of HOLD_RUN after a quiet window makes a match
  // new, and it keeps its hold reference, so that the rest of that STF is
  // never flagged.
  typedef enum logic [1:0] {NORMAL, REFILL, WATCH, HELD} hold_mode_t;
  localparam int COUNT_BITS = $clog2(HOLD_QUIET + 1);
  localparam int AGE_BITS   = $clog2(HOLD_LIMIT + 1);

  hold_mode_t               mode [2];
  logic [COUNT_BITS-1:0]    count [2];
  logic [3:0]               run [2];          // periodic instants in a row, saturating
  logic [3:0]               steady [2];       // strong instants in a row, saturating
  logic [1:0]               quiet;            // a quiet window since the refill
  logic [1:0]               stepped;          // a window across a gain step, not quiet
  logic [1:0]               limited;          // a hold lasted HOLD_LIMIT since the refill
  logic [AGE_BITS-1:0]      hold_age [2];     // judged instants since the refill
  logic [STRENGTH_BITS-1:0] hold_reference [2];   // peak strength of the held window
  logic [STRENGTH_BITS-1:0] hold_first [2];   // window energy at the first judged instant
  logic [1:0]               dim;              // that first window was quiet
  hold_mode_t               mode_next;
  logic [COUNT_BITS-1:0]    count_next;
  logic [3:0]               run_next;
  logic [3:0]               run_up;
  logic [3:0]               steady_next;
  logic                     rise;
  logic                     rise_high;
  logic                     rise_first;
  logic                     fallen;
  logic                     dipped;
  logic                     ramped;
  logic                     grown;
  logic                     new_preamble;
  logic                     quiet_next;
  logic                     stepped_next;
  logic                     limited_next;
  logic                     judge_live;
  logic [AGE_BITS-1:0]      hold_age_next;
  logic                     hold_load;
  logic                     first_load;

  // RULES
  logic                     serving;
  logic                     channel;
  logic                     open_known;
  logic                     live;
  logic                     lost;
  logic                     beats;
  logic                     clears;
  logic                     want_flag;
  logic                     room;
  logic                     act;
  logic [9:0]               age_next;
  logic [STRENGTH_BITS:0]   bar;
  logic [STRENGTH_BITS:0]   hold_bar;

  assign serving    = |held;
  assign channel    = !held[0];
  assign open_known = !outstanding[channel] && settle[channel] == 3'd0;
  assign live       = tracking[channel] && !(open_known && !chan_open[channel]);

  // A tracked packet younger than its STF that is no longer open was aborted
  // or had its flag dropped, and its STF may still be on air. The channel is
  // then held with the packet's reference as hold reference, not left idle.
  assign lost       = (tracking[channel] && !live || dropped[channel]) && mode[channel] == NORMAL
                      && age[channel] < 10'(FREEZE_AGE);

  assign bar        = {1'b0, reference[channel]} + (STRENGTH_BITS+1)'(margin);
  assign beats      = {1'b0, held_strength[channel]} > bar;
  assign hold_bar   = {1'b0, hold_reference[channel]} + (STRENGTH_BITS+1)'(margin);
  assign clears     = mode[channel] == HELD && {1'b0, held_strength[channel]} > hold_bar;
  assign want_flag  = held_qualified[channel] && (mode[channel] == NORMAL || clears) && (!live || beats)
                      && (!lost || beats);
  assign act        = serving && (!want_flag || room);
  assign age_next   = age[channel] == 10'h3ff ? age[channel] : age[channel] + 10'd1;

  // HOLD STATE
  assign judge_live = tracking[judge_channel]
                      && !(!outstanding[judge_channel] && settle[judge_channel] == 3'd0 && !chan_open[judge_channel]);
  assign run_up = judge_periodic ? (run[judge_channel] == 4'hf ? 4'hf : run[judge_channel] + 4'd1) : 4'd0;
  assign steady_next = judge_strong ? (steady[judge_channel] == 4'hf ? 4'hf : steady[judge_channel] + 4'd1) : 4'd0;
  assign rise      = {1'b0, judge_strength_window} > {1'b0, hold_reference[judge_channel]}
                     + (STRENGTH_BITS+1)'(HOLD_RISE);
  assign rise_high = {1'b0, judge_strength_window} > {1'b0, hold_reference[judge_channel]}
                     + (STRENGTH_BITS+1)'(HOLD_RISE_HIGH);
  assign rise_first = {1'b0, judge_strength_window} > {1'b0, hold_reference[judge_channel]}
                      + (STRENGTH_BITS+1)'(HOLD_RISE_FIRST);
  assign fallen   = dim[judge_channel] && {1'b0, hold_first[judge_channel]} > {1'b0, hold_reference[judge_channel]}
                    + (STRENGTH_BITS+1)'(HOLD_FALL);
  assign dipped = {2'b00, judge_strength_window} + {2'b00, hold_first[judge_channel]}
                  > {1'b0, hold_reference[judge_channel], 1'b0} + (STRENGTH_BITS+2)'(HOLD_DIP);
  assign ramped = run_up >= 4'(HOLD_RAMP) && (rise || dim[judge_channel] && dipped)
                  || dim[judge_channel] && rise_first;
  assign grown = limited[judge_channel] ? run_up >= 4'(HOLD_RUN)
                 : fallen || rise_high || !judge_paired && rise_first
                   || judge_periodic && ramped && (steady_next < 4'(HOLD_STEADY) || stepped[judge_channel]);
  assign new_preamble = grown
                        && (quiet[judge_channel] || !(stepped[judge_channel] || judge_live || limited[judge_channel]));

  always_comb begin
    mode_next     = mode[judge_channel];
    count_next    = count[judge_channel];
    run_next      = run[judge_channel];
    quiet_next    = quiet[judge_channel];
    stepped_next  = stepped[judge_channel];
    limited_next  = limited[judge_channel];
    hold_age_next = hold_age[judge_channel];
    hold_load     = 1'b0;
    first_load    = 1'b0;
    if (!judge_judged) begin
      mode_next     = REFILL;
      count_next    = '0;
      run_next      = '0;
      limited_next  = 1'b0;
      hold_age_next = '0;
    end else begin
      if (mode[judge_channel] != NORMAL) begin
        hold_age_next = hold_age[judge_channel] + 1'b1;
      end
      case (mode[judge_channel])
        REFILL: begin
          quiet_next   = judge_quiet;
          stepped_next = judge_stepped;
          first_load   = 1'b1;
          if (judge_strong) begin
            mode_next  = HELD;
            count_next = COUNT_BITS'(HOLD_QUIET);
            hold_load  = 1'b1;
          end else if (judge_qualified) begin
            mode_next  = {3'b000, judge_periodic} >= 4'(HOLD_RUN) ? NORMAL : HELD;
            count_next = COUNT_BITS'(HOLD_QUIET);
            hold_load  = 1'b1;
          end else begin
            mode_next  = WATCH;
            count_next = COUNT_BITS'(HOLD_WATCH - 1);
            hold_load  = 1'b1;
          end
          run_next = {3'b000, judge_periodic};
        end
        WATCH: begin
          run_next     = run_up;
          quiet_next   = quiet[judge_channel] || judge_quiet;
          stepped_next = stepped[judge_channel] || judge_stepped;
          if (judge_qualified) begin
            mode_next  = new_preamble ? NORMAL : HELD;
            count_next = COUNT_BITS'(HOLD_QUIET);
            hold_load  = !limited[judge_channel];
          end else begin
            count_next = count[judge_channel] - 1'b1;
            mode_next  = count[judge_channel] == COUNT_BITS'(1) ? NORMAL : WATCH;
            hold_load  = !limited[judge_channel] && judge_strength_window < hold_reference[judge_channel];
          end
        end
        HELD: begin
          count_next = judge_periodic ? COUNT_BITS'(HOLD_QUIET) : count[judge_channel] - 1'b1;
          mode_next  = !judge_periodic && count[judge_channel] == COUNT_BITS'(1) ? NORMAL : HELD;
        end
        default: ;
      endcase
      if (hold_age_next >= AGE_BITS'(HOLD_LIMIT) && mode_next == HELD) begin
        mode_next     = WATCH;
        count_next    = COUNT_BITS'(HOLD_WATCH);
        quiet_next    = 1'b0;
        limited_next  = 1'b1;
        hold_age_next = '0;
      end
    end
  end

  // FLAG QUEUE
  logic                 pop;
  logic                 spare_valid;
  logic [FLAG_BITS-1:0] spare;
  logic [FLAG_BITS-1:0] incoming;
  logic                 keep_out;

  assign pop      = flag_valid && flag_ready;
  assign room     = !spare_valid;
  assign keep_out = (flag_valid && !pop) || (pop && spare_valid);
  assign incoming = {lane_id, channel, live, judge_start,
                     held_p_re[channel], held_p_im[channel], held_strength[channel]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_valid    <= 1'b0;
      flag_channel  <= '0;
      flag_capture  <= 1'b0;
      flag_start    <= '0;
      flag_p_re     <= '0;
      flag_p_im     <= '0;
      flag_strength <= '0;
      spare_valid   <= 1'b0;
      spare         <= '0;
    end else begin
      if (pop) begin
        flag_valid <= spare_valid;
        {flag_channel, flag_capture, flag_start, flag_p_re, flag_p_im, flag_strength} <= spare;
        spare_valid <= 1'b0;
      end
      if (act && want_flag) begin
        if (keep_out) begin
          spare       <= incoming;
          spare_valid <= 1'b1;
        end else begin
          flag_valid <= 1'b1;
          {flag_channel, flag_capture, flag_start, flag_p_re, flag_p_im, flag_strength} <= incoming;
        end
      end
    end
  end

  // STATE UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held           <= '0;
      held_qualified <= '0;
      held_steady    <= '0;
      held_strength  <= '{default: '0};
      held_strength_high <= '{default: '0};
      held_p_re      <= '{default: '0};
      held_p_im      <= '{default: '0};
      tracking       <= '0;
      reference      <= '{default: '0};
      provisional    <= '0;
      age            <= '{default: '0};
      epoch          <= '{default: '0};
      outstanding    <= '0;
      dropped        <= '0;
      settle         <= '{default: '0};
      mode           <= '{default: REFILL};
      count          <= '{default: '0};
      run            <= '{default: '0};
      steady         <= '{default: '0};
      quiet          <= '0;
      stepped        <= '0;
      limited        <= '0;
      hold_age       <= '{default: '0};
      hold_reference <= '{default: '0};
      hold_first     <= '{default: '0};
      dim            <= '0;
      instant_done   <= 1'b0;
    end else begin
      instant_done <= act && channel;

      if (judge_valid) begin
        mode[judge_channel]           <= mode_next;
        count[judge_channel]          <= count_next;
        run[judge_channel]            <= run_next;
        steady[judge_channel]         <= judge_judged ? steady_next : 4'd0;
        quiet[judge_channel]          <= quiet_next;
        stepped[judge_channel]        <= stepped_next;
        limited[judge_channel]        <= limited_next;
        hold_age[judge_channel]       <= hold_age_next;
        if (hold_load) begin
          hold_reference[judge_channel] <= judge_strength_window;
        end
        if (first_load) begin
          hold_first[judge_channel] <= judge_strength_window;
          dim[judge_channel]        <= judge_quiet;
        end
        held[judge_channel]           <= 1'b1;
        held_qualified[judge_channel] <= judge_judged && judge_qualified;
        held_steady[judge_channel]    <= judge_steady;
        held_strength[judge_channel]  <= judge_strength;
        held_strength_high[judge_channel] <= judge_strength_high;
        held_p_re[judge_channel]      <= judge_p_re;
        held_p_im[judge_channel]      <= judge_p_im;
      end

      for (int index = 0; index < 2; index++) begin
        if (settle[index] != 3'd0) begin
          settle[index] <= settle[index] - 3'd1;
        end
      end
      if (pop) begin
        outstanding[flag_channel[0]] <= 1'b0;
        settle[flag_channel[0]]      <= 3'd7;
      end

      if (act) begin
        held[channel]    <= 1'b0;
        dropped[channel] <= 1'b0;
        if (want_flag) begin
          tracking[channel]    <= 1'b1;
          // A window across a gain step reads low with the smaller index, so
          // the larger one sets the reference until an instant without a step.
          reference[channel]   <= held_steady[channel] ? held_strength[channel] : held_strength_high[channel];
          provisional[channel] <= !held_steady[channel];
          age[channel]         <= 10'(FLAG_AGE);
          epoch[channel]       <= epoch[channel] + 1'b1;
          outstanding[channel] <= 1'b1;
          mode[channel]        <= NORMAL;
        end else begin
          tracking[channel] <= live;
          age[channel]      <= age_next;
          if (live && held_qualified[channel] && mode[channel] == NORMAL && age_next < 10'(FREEZE_AGE)
              && (held_strength[channel] > reference[channel] || provisional[channel] && held_steady[channel])) begin
            reference[channel]   <= held_strength[channel];
            provisional[channel] <= provisional[channel] && !held_steady[channel];
          end
          if (held_qualified[channel] && mode[channel] == HELD
              && held_strength_high[channel] > hold_reference[channel]) begin
            hold_reference[channel] <= held_strength_high[channel];
          end
          if (lost) begin
            mode[channel]           <= HELD;
            count[channel]          <= COUNT_BITS'(HOLD_QUIET);
            limited[channel]        <= 1'b0;
            hold_age[channel]       <= '0;
            hold_reference[channel] <= reference[channel];
          end
        end
      end

      // An abort of the tracked epoch clears it, unless a new packet is
      // flagged on that channel in the same cycle. The channel's next decision
      // takes the aborted packet as lost, which keeps the abort's own fanout
      // to one more flop per channel.
      for (int index = 0; index < 2; index++) begin
        if (abort_valid && abort_channel == {lane_id, 1'(index)}
            && abort_epoch == epoch[index] && !(act && want_flag && int'(channel) == index)) begin
          tracking[index] <= 1'b0;
          dropped[index]  <= 1'b1;
        end
      end
    end
  end

endmodule
