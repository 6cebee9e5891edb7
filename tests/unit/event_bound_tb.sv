`timescale 1ns / 1ps

module event_bound_tb;

  import umbriel_pkg::*;
  import umbriel_event_pkg::*;

  localparam int LANES    = 2;
  localparam int CHANNELS = 2 * LANES;
  localparam int INSTANTS = 400;
  localparam int BOUND    = 7;    // flag offered to pointer loaded, one cycle left for the read

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.90625 clk = ~clk;

  int cycle = 0;
  int errors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(string name, bit condition);
    if (condition) $display("ok   %s", name);
    else begin
      $display("FAIL %s (cycle %0d)", name, cycle);
      errors++;
    end
  endtask

  // RESTART CONTROLLER
  logic [LANES-1:0]                    flag_valid = '0;
  logic [LANES-1:0]                    flag_ready;
  logic [LANES-1:0][CH_BITS-1:0]       flag_channel = '0;
  logic [LANES-1:0]                    flag_capture = '0;
  logic [LANES-1:0][7:0]               flag_start = '0;
  logic [CHANNELS-1:0]                 replay_load;
  logic [2*CHANNELS-1:0]               channel_state;
  logic                                pend_valid = 1'b0;
  logic                                pend_ready;
  logic [CH_BITS-1:0]                  pend_channel = '0;
  logic [EPOCH_BITS-1:0]               pend_epoch = '0;
  logic                                restart_valid;
  logic                                restart_ready;
  event_request_t                      restart_request;

  umbriel_restart_ctrl #(.LANES(LANES)) u_restart (
    .clk                 (clk),
    .rst_n               (rst_n),
    .flag_valid          (flag_valid),
    .flag_ready          (flag_ready),
    .flag_channel        (flag_channel),
    .flag_capture        (flag_capture),
    .flag_start          (flag_start),
    .flag_p_re           ('0),
    .flag_p_im           ('0),
    .flag_strength       ('0),
    .cfg_channel_enable  ('1),
    .cfg_symbol_limit    (11'h7FF),
    .chan_open           (),
    .channel_state       (channel_state),
    .abort_lanes_valid   (),
    .abort_lanes_channel (),
    .abort_lanes_epoch   (),
    .abort_sync_valid    (),
    .abort_sync_channel  (),
    .abort_sync_epoch    (),
    .abort_est_valid     (),
    .abort_est_channel   (),
    .abort_est_epoch     (),
    .replay_load         (replay_load),
    .replay_valid        (),
    .replay_ptr          (),
    .stream_start_valid  (),
    .stream_start_ready  (1'b1),
    .stream_start_channel(),
    .stream_start_epoch  (),
    .stream_start_instant(),
    .stream_start_p_re   (),
    .stream_start_p_im   (),
    .stream_open         (),
    .sym_issued_valid    (1'b0),
    .sym_issued_channel  ('0),
    .sym_issued_epoch    ('0),
    .pkt_end_valid       (),
    .pkt_end_channel     (),
    .pkt_end_epoch       (),
    .round_drop          (1'b0),
    .lane_down           (2'b00),
    .fetch_drop_valid    ('0),
    .fetch_drop_channel  ('0),
    .fetch_drop_epoch    ('0),
    .pend_valid          (pend_valid),
    .pend_ready          (pend_ready),
    .pend_release        (1'b1),
    .pend_channel        (pend_channel),
    .pend_epoch          (pend_epoch),
    .pend_symbols        ('0),
    .pend_done           (),
    .pend_error          (),
    .event_valid         (restart_valid),
    .event_ready         (restart_ready),
    .event_request       (restart_request)
  );

  // OTHER EVENT SOURCES
  // The command responses always have a READ_DATA of eight registers
  // waiting, and the round assembler a LANE_STATUS event, so every restart
  // event waits behind the longest packet of each.
  event_request_t [2:0] request;
  logic [2:0]           request_valid;
  logic [2:0]           request_ready;
  logic                 evt_valid;
  logic                 evt_ready = 1'b1;
  logic [31:0]          evt_data;
  logic                 evt_last;

  always_comb begin
    request[0] = restart_request;
    request_valid[0] = restart_valid;
    request[1] = '0;
    request[1].event_type = EVT_READ_DATA;
    request[1].count = 4'd8;
    request_valid[1] = rst_n;
    request[2] = '0;
    request[2].event_type = EVT_LANE_STATUS;
    request_valid[2] = rst_n;
  end

  assign restart_ready = request_ready[0];

  umbriel_event_port #(.SOURCES(3)) u_events (
    .clk          (clk),
    .rst_n        (rst_n),
    .request_valid(request_valid),
    .request_ready(request_ready),
    .request      (request),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready),
    .evt_data     (evt_data),
    .evt_last     (evt_last),
    .stream_held  ()
  );

  // MAC
  // The event stream stalls for stall_cycles out of every stall_period,
  // starting stall_phase cycles into it.
  int stall_cycles = 0;
  int stall_period = 96;
  int stall_phase = 0;

  always @(posedge clk) begin
    evt_ready <= stall_cycles == 0 || ((cycle + stall_period - stall_phase) % stall_period) >= stall_cycles;
  end

  // LANES
  // Each lane flags its first channel at the start of an instant and its
  // second one gap cycles later, and holds at most two flags, as the lane
  // does. Bursts of four flags come every burst_instants instants.
  int gap = 36;
  int burst_instants = 1;
  int worst_wait = 0;
  int flags_offered = 0;
  int flags_taken = 0;
  int lane_queue [LANES][$];
  int offered [LANES] = '{-1, -1};
  bit releases = 1'b0;

  // Offer the head of each lane's queue; a flag counts from the cycle it is
  // first offered.
  initial begin
    forever begin
      @(posedge clk);
      for (int lane = 0; lane < LANES; lane++) begin
        if (flag_valid[lane] && flag_ready[lane]) begin
          // The pointer loads in the next cycle.
          if (cycle - offered[lane] + 1 > worst_wait) worst_wait = cycle - offered[lane] + 1;
          void'(lane_queue[lane].pop_front());
          offered[lane] = -1;
          flags_taken++;
        end
      end
      #1;
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_queue[lane].size() != 0) begin
          if (offered[lane] < 0) begin
            offered[lane] = cycle;
          end
          flag_valid[lane]   = 1'b1;
          flag_channel[lane] = CH_BITS'(lane_queue[lane][0]);
          flag_start[lane]   = 8'(cycle);
        end else begin
          flag_valid[lane] = 1'b0;
        end
      end
    end
  end

  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic lane_flag(int lane, int channel);
    if (lane_queue[lane].size() < 2) begin
      lane_queue[lane].push_back(channel);
      flags_offered++;
    end
  endtask

  task automatic run(int stall, int period, output int worst);
    stall_cycles = stall;
    stall_period = period;
    worst_wait = 0;
    for (int instant = 0; instant < INSTANTS; instant++) begin
      release_due = 1'b1;
      if (instant % burst_instants == 0) begin
        lane_flag(0, 0);
        lane_flag(1, 2);
        repeat (gap) step();
        lane_flag(0, 1);
        lane_flag(1, 3);
        repeat (INSTANT_CYCLES - gap) step();
      end else begin
        repeat (INSTANT_CYCLES) step();
      end
    end
    stall_cycles = 0;
    repeat (400) step();
    worst = worst_wait;
    if (flags_taken != flags_offered) begin
      $display("     %0d of %0d flags taken", flags_taken, flags_offered);
      errors++;
    end
  endtask

  // RELEASES
  // With releases on, one RELEASE per instant ends a channel's packet, in
  // turn, so each instant also brings one ENDED event.
  bit release_due = 1'b0;
  int release_channel = 0;

  always @(posedge clk) begin
    if (rst_n && pend_valid && pend_ready) begin
      #1;
      pend_valid = 1'b0;
    end else if (rst_n && releases && release_due && !pend_valid) begin
      #1;
      release_due     = 1'b0;
      pend_valid      = 1'b1;
      pend_channel    = CH_BITS'(release_channel);
      pend_epoch      = u_restart.epoch[release_channel];
      release_channel = (release_channel + 1) % CHANNELS;
    end
  end

  // SEQUENCE
  initial begin
    int worst;

    repeat (4) step();
    rst_n = 1'b1;
    repeat (4) step();

    if ($test$plusargs("sweep")) begin
      for (int mode = 0; mode < 4; mode++) begin
        releases = mode[1];
        burst_instants = mode[0] ? 8 : 1;
        for (int gap_value = 1; gap_value <= 49; gap_value += 12) begin
          gap = gap_value;
          for (int stall = 0; stall <= 48; stall += 8) begin
            run(stall, 96, worst);
            $display("     releases %0d every %0d instants gap %0d stall %0d of 96: worst %0d", releases,
                     burst_instants, gap, stall, worst);
          end
        end
      end
      $finish;
    end

    // Heaviest load the block can raise: a flag on every channel in every
    // instant, one packet end per instant and responses of eight registers
    // always waiting. The bound holds only with the stream never stalled.
    releases = 1'b1;
    begin
      int worst_load;
      int worst_bursts;
      int worst_outside;

      burst_instants = 1;
      worst_load = 0;
      for (int gap_value = 1; gap_value <= 49; gap_value += 12) begin
        gap = gap_value;
        run(0, 96, worst);
        if (worst > worst_load) worst_load = worst;
      end
      $display("     every channel flagged every instant, no stall: worst flag to pointer load %0d cycles", worst_load);
      check("heaviest load without a stall: every flag within the bound", worst_load <= BOUND);

      // Bursts on every channel once every 8 instants, with the stream
      // stalled for half of every instant at any phase.
      burst_instants = 8;
      worst_bursts = 0;
      for (int gap_value = 1; gap_value <= 49; gap_value += 12) begin
        for (int phase = 0; phase < 96; phase += 8) begin
          gap = gap_value;
          stall_phase = phase;
          run(48, 96, worst);
          if (worst > worst_bursts) worst_bursts = worst;
        end
      end
      $display("     bursts every 8 instants, stalled 48 of 96 cycles: worst %0d cycles", worst_bursts);
      check("bursts every 8 instants with half of each instant stalled: within the bound", worst_bursts <= BOUND);

      // Past the range: the heaviest load with 40 cycles of every instant
      // stalled.
      burst_instants = 1;
      stall_phase = 0;
      worst_outside = 0;
      for (int gap_value = 1; gap_value <= 49; gap_value += 12) begin
        gap = gap_value;
        run(40, 96, worst);
        if (worst > worst_outside) worst_outside = worst;
      end
      $display("     every channel flagged every instant, stalled 40 of 96 cycles: worst %0d cycles", worst_outside);
      check("past the range flags wait beyond the bound, and none is lost", worst_outside > BOUND
            && flags_taken == flags_offered);
    end

    if (errors == 0) $display("PASS event_bound_tb");
    else $display("FAIL event_bound_tb: %0d errors", errors);
    $finish;
  end

  initial begin
    #50ms;
    $display("FAIL event_bound_tb: time-out");
    $finish;
  end

endmodule
