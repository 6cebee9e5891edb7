`timescale 1ns / 1ps

module restart_ctrl_tb;

  import umbriel_pkg::*;
  import umbriel_event_pkg::*;

  localparam int LANES    = 2;
  localparam int CHANNELS = 2 * LANES;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.90625 clk = ~clk;

  int cycle = 0;
  int errors = 0;
  int misses = 0;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(string what);
    $display("FAIL %s (cycle %0d)", what, cycle);
    errors++;
  endtask

  task automatic check(string name, bit condition);
    if (condition) $display("ok   %s", name);
    else fail(name);
  endtask

  // A known miss is reported and counted but does not hide other failures.
  task automatic check_miss(string name, bit condition);
    if (condition) begin
      $display("ok   %s", name);
    end else begin
      $display("MISS %s (cycle %0d)", name, cycle);
      misses++;
    end
  endtask

  // DUT
  logic [LANES-1:0]                    flag_valid = '0;
  logic [LANES-1:0]                    flag_ready;
  logic [LANES-1:0][CH_BITS-1:0]       flag_channel = '0;
  logic [LANES-1:0]                    flag_capture = '0;
  logic [LANES-1:0][7:0]               flag_start = '0;
  logic [LANES-1:0][15:0]              flag_p_re = '0;
  logic [LANES-1:0][15:0]              flag_p_im = '0;
  logic [LANES-1:0][STRENGTH_BITS-1:0] flag_strength = '0;
  logic [CHANNELS-1:0]                 cfg_channel_enable = '1;
  logic [SYMBOL_BITS-1:0]              cfg_symbol_limit = 11'h7FF;
  logic [CHANNELS-1:0]                 chan_open;
  logic [2*CHANNELS-1:0]               channel_state;
  logic                                abort_lanes_valid;
  logic [CH_BITS-1:0]                  abort_lanes_channel;
  logic [EPOCH_BITS-1:0]               abort_lanes_epoch;
  logic                                abort_sync_valid;
  logic [CH_BITS-1:0]                  abort_sync_channel;
  logic [EPOCH_BITS-1:0]               abort_sync_epoch;
  logic                                abort_est_valid;
  logic [CH_BITS-1:0]                  abort_est_channel;
  logic [EPOCH_BITS-1:0]               abort_est_epoch;
  logic [CHANNELS-1:0]                 replay_load;
  logic [CHANNELS-1:0]                 replay_valid;
  logic [CHANNELS-1:0][7:0]            replay_ptr;
  logic                                stream_start_valid;
  logic                                stream_start_ready = 1'b1;
  logic [CH_BITS-1:0]                  stream_start_channel;
  logic [EPOCH_BITS-1:0]               stream_start_epoch;
  logic [7:0]                          stream_start_instant;
  logic [15:0]                         stream_start_p_re;
  logic [15:0]                         stream_start_p_im;
  logic [CHANNELS-1:0]                 stream_open;
  logic                                sym_issued_valid = 1'b0;
  logic [CH_BITS-1:0]                  sym_issued_channel = '0;
  logic [EPOCH_BITS-1:0]               sym_issued_epoch = '0;
  logic                                pkt_end_valid;
  logic [CH_BITS-1:0]                  pkt_end_channel;
  logic [EPOCH_BITS-1:0]               pkt_end_epoch;
  logic                                round_drop = 1'b0;
  logic [1:0]                          lane_down = 2'b00;
  logic [LANES-1:0]                    fetch_drop_valid = '0;
  logic [LANES-1:0][CH_BITS-1:0]       fetch_drop_channel = '0;
  logic [LANES-1:0][EPOCH_BITS-1:0]    fetch_drop_epoch = '0;
  logic                                pend_valid = 1'b0;
  logic                                pend_ready;
  logic                                pend_release = 1'b0;
  logic [CH_BITS-1:0]                  pend_channel = '0;
  logic [EPOCH_BITS-1:0]               pend_epoch = '0;
  logic [SYMBOL_BITS-1:0]              pend_symbols = '0;
  logic                                pend_done;
  logic                                pend_error;
  logic                                event_valid;
  logic                                event_ready = 1'b1;
  event_request_t                      event_request;

  umbriel_restart_ctrl #(.LANES(LANES)) dut (.*);

  // SIX-LANE CONTROLLER
  localparam int SIX_LANES    = 6;
  localparam int SIX_CHANNELS = 2 * SIX_LANES;

  logic [SIX_LANES-1:0]                 six_flag_valid = '0;
  logic [SIX_LANES-1:0]                 six_flag_ready;
  logic [SIX_LANES-1:0][CH_BITS-1:0]    six_flag_channel = '0;
  logic [SIX_LANES-1:0][7:0]            six_flag_start = '0;
  logic [2*SIX_CHANNELS-1:0]            six_channel_state;
  logic                                 six_abort_valid;
  logic [CH_BITS-1:0]                   six_abort_channel;
  logic [SIX_CHANNELS-1:0]              six_replay_load;
  logic [SIX_LANES-1:0]                 six_drop_valid = '0;
  logic [SIX_LANES-1:0][CH_BITS-1:0]    six_drop_channel = '0;
  logic [SIX_LANES-1:0][EPOCH_BITS-1:0] six_drop_epoch = '0;
  logic                                 six_pend_valid = 1'b0;
  logic                                 six_pend_ready;
  logic                                 six_pend_release = 1'b0;
  logic [CH_BITS-1:0]                   six_pend_channel = '0;
  logic [EPOCH_BITS-1:0]                six_pend_epoch = '0;
  logic                                 six_event_valid;
  event_request_t                       six_event_request;

  umbriel_restart_ctrl #(.LANES(SIX_LANES)) dut_six (
    .clk                 (clk),
    .rst_n               (rst_n),
    .flag_valid          (six_flag_valid),
    .flag_ready          (six_flag_ready),
    .flag_channel        (six_flag_channel),
    .flag_capture        ('0),
    .flag_start          (six_flag_start),
    .flag_p_re           ('0),
    .flag_p_im           ('0),
    .flag_strength       ('0),
    .cfg_channel_enable  ('1),
    .cfg_symbol_limit    (11'h7FF),
    .chan_open           (),
    .channel_state       (six_channel_state),
    .abort_lanes_valid   (six_abort_valid),
    .abort_lanes_channel (six_abort_channel),
    .abort_lanes_epoch   (),
    .abort_sync_valid    (),
    .abort_sync_channel  (),
    .abort_sync_epoch    (),
    .abort_est_valid     (),
    .abort_est_channel   (),
    .abort_est_epoch     (),
    .replay_load         (six_replay_load),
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
    .fetch_drop_valid    (six_drop_valid),
    .fetch_drop_channel  (six_drop_channel),
    .fetch_drop_epoch    (six_drop_epoch),
    .pend_valid          (six_pend_valid),
    .pend_ready          (six_pend_ready),
    .pend_release        (six_pend_release),
    .pend_channel        (six_pend_channel),
    .pend_epoch          (six_pend_epoch),
    .pend_symbols        ('0),
    .pend_done           (),
    .pend_error          (),
    .event_valid         (six_event_valid),
    .event_ready         (1'b1),
    .event_request       (six_event_request)
  );

  event_request_t six_events [$];
  int             six_take_cycle [SIX_LANES];
  int             six_load_cycle [SIX_CHANNELS];
  int             six_abort_cycle [SIX_CHANNELS];

  always @(posedge clk) begin
    if (rst_n) begin
      if (six_event_valid) six_events.push_back(six_event_request);
      for (int lane = 0; lane < SIX_LANES; lane++) begin
        if (six_flag_valid[lane] && six_flag_ready[lane]) six_take_cycle[lane] = cycle;
      end
      for (int c = 0; c < SIX_CHANNELS; c++) begin
        if (six_replay_load[c]) six_load_cycle[c] = cycle;
      end
      if (six_abort_valid) six_abort_cycle[int'(six_abort_channel)] = cycle;
    end
  end

  // MONITORS
  event_request_t events [$];
  int             abort_cycle [$];
  int             abort_channel [$];
  int             abort_epoch [$];
  int             take_cycle;
  int             offer_cycle;
  int             takes;
  logic [LANES-1:0] flag_valid_seen = '0;
  int             load_cycle [CHANNELS];
  int             end_count;
  int             start_count;

  always @(posedge clk) begin
    if (rst_n) begin
      if (event_valid && event_ready) begin
        events.push_back(event_request);
      end
      if (abort_lanes_valid) begin
        abort_cycle.push_back(cycle);
        abort_channel.push_back(int'(abort_lanes_channel));
        abort_epoch.push_back(int'(abort_lanes_epoch));
      end
      if ({abort_lanes_valid, abort_lanes_channel, abort_lanes_epoch} != {abort_sync_valid, abort_sync_channel, abort_sync_epoch}
          || {abort_lanes_valid, abort_lanes_channel, abort_lanes_epoch} != {abort_est_valid, abort_est_channel, abort_est_epoch}) begin
        fail("abort copies differ");
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (replay_load[c]) load_cycle[c] = cycle;
      end
      if (flag_valid & flag_ready) begin
        take_cycle = cycle;
        takes++;
      end
      if (flag_valid & ~flag_valid_seen) offer_cycle = cycle;
      flag_valid_seen <= flag_valid & ~flag_ready;
      if (pkt_end_valid) end_count++;
      if (stream_start_valid && stream_start_ready) start_count++;
    end
  end

  function automatic logic [1:0] state_of(int channel);
    return channel_state[2*channel +: 2];
  endfunction

  // DRIVERS
  // Inputs change one time unit after the clock edge and outputs are read
  // there, so every read sees the current cycle.
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  task automatic flag(int lane, int channel, bit capture, logic [7:0] start, logic [15:0] strength);
    flag_valid[lane]    = 1'b1;
    flag_channel[lane]  = CH_BITS'(channel);
    flag_capture[lane]  = capture;
    flag_start[lane]    = start;
    flag_p_re[lane]     = 16'h1234;
    flag_p_im[lane]     = 16'h5678;
    flag_strength[lane] = strength;
    #1;
    while (!flag_ready[lane]) step();
    step();
    flag_valid[lane] = 1'b0;
  endtask

  logic last_error;

  task automatic command(bit end_now, int channel, int epoch, int symbols);
    pend_valid   = 1'b1;
    pend_release = end_now;
    pend_channel = CH_BITS'(channel);
    pend_epoch   = EPOCH_BITS'(epoch);
    pend_symbols = SYMBOL_BITS'(symbols);
    #1;
    while (!pend_ready) step();
    step();
    pend_valid = 1'b0;
    while (!pend_done) step();
    last_error = pend_error;
    step();
  endtask

  // A flag and a packet-end command offered in the same cycle
  task automatic flag_and_command(int lane, int channel, bit capture, logic [7:0] start,
                                  bit end_now, int epoch, int symbols);
    flag_valid[lane]    = 1'b1;
    flag_channel[lane]  = CH_BITS'(channel);
    flag_capture[lane]  = capture;
    flag_start[lane]    = start;
    flag_strength[lane] = 16'd500;
    pend_valid          = 1'b1;
    pend_release        = end_now;
    pend_channel        = CH_BITS'(channel);
    pend_epoch          = EPOCH_BITS'(epoch);
    pend_symbols        = SYMBOL_BITS'(symbols);
    #1;
    while (flag_valid[lane] || pend_valid) begin
      bit flag_taken;
      bit pend_taken;

      flag_taken = flag_valid[lane] && flag_ready[lane];
      pend_taken = pend_valid && pend_ready;
      step();
      if (flag_taken) flag_valid[lane] = 1'b0;
      if (pend_taken) pend_valid = 1'b0;
    end
    while (!pend_done) step();
    last_error = pend_error;
    step();
  endtask

  task automatic drop_window(int channel, int epoch);
    fetch_drop_valid[channel / 2]   = 1'b1;
    fetch_drop_channel[channel / 2] = CH_BITS'(channel);
    fetch_drop_epoch[channel / 2]   = EPOCH_BITS'(epoch);
    step();
    fetch_drop_valid[channel / 2] = 1'b0;
    idle(4);
  endtask

  task automatic symbol(int channel);
    sym_issued_valid   = 1'b1;
    sym_issued_channel = CH_BITS'(channel);
    sym_issued_epoch   = dut.epoch[channel];
    step();
    sym_issued_valid = 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) step();
  endtask

  function automatic bit event_is(int index, logic [3:0] kind, int channel, int epoch);
    if (index >= events.size()) return 1'b0;
    return events[index].event_type == kind && int'(events[index].channel) == channel
        && int'(events[index].epoch) == epoch;
  endfunction

  // SEQUENCE
  initial begin
    int first;
    int aborts;

    end_count = 0;
    start_count = 0;
    idle(4);
    rst_n = 1'b1;
    idle(2);

    // Detection on an idle channel
    first = events.size();
    aborts = abort_cycle.size();
    flag(0, 1, 1'b0, 8'd40, 16'd300);
    idle(3);
    check("detection taken in the cycle it is offered", take_cycle == offer_cycle);
    check("replay pointer loaded the cycle after the flag", load_cycle[1] == take_cycle + 1 && replay_ptr[1] == 8'd40);
    check("detection opens channel 1 with epoch 1", state_of(1) == CHAN_OPEN && chan_open[1] && stream_open[1]);
    check("detection sends no abort", abort_cycle.size() == aborts);
    check("DETECT event with start and payload", event_is(first, EVT_DETECT, 1, 1) && events[first].field[7:0] == 8'd40
          && events[first].count == 4'd2 && events[first].words[0] == 32'h12345678 && events[first].words[1] == 32'd300);
    check("stream start for epoch 1", stream_start_epoch == 3'd1 && stream_start_channel == 4'd1 && stream_start_instant == 8'd40);

    // Capture on the open channel
    first = events.size();
    flag(0, 1, 1'b1, 8'd90, 16'd900);
    idle(3);
    check("capture aborts epoch 1 in the cycle after the flag",
          abort_cycle.size() == aborts + 1 && abort_cycle[aborts] == take_cycle + 1
          && abort_channel[aborts] == 1 && abort_epoch[aborts] == 1);
    check("RESTART event names the aborted epoch", event_is(first, EVT_RESTART, 1, 2)
          && events[first].field[10:8] == 3'd1 && events[first].field[7:0] == 8'd90);
    check("replay pointer reloaded", load_cycle[1] == take_cycle + 1 && replay_ptr[1] == 8'd90);

    // Commands
    command(1'b0, 1, 1, 3);
    check("PACKET_END for the aborted epoch is an error", last_error && state_of(1) == CHAN_OPEN);
    command(1'b0, 1, 2, 3);
    check("PACKET_END for the current epoch accepted", !last_error && state_of(1) == CHAN_OPEN);
    first = events.size();
    symbol(1);
    symbol(1);
    idle(2);
    check("packet still open after 2 of 3 symbols", state_of(1) == CHAN_OPEN);
    symbol(1);
    idle(3);
    check("packet ended after its third symbol", state_of(1) == CHAN_ENDED && !chan_open[1]);
    check("ENDED event with the symbol count", event_is(first, EVT_ENDED, 1, 2) && events[first].field[10:0] == 11'd3);
    check("packet end passed on once", end_count == 1);

    // A following packet on an ended channel opens a new epoch without an abort
    first = events.size();
    aborts = abort_cycle.size();
    flag(1, 1, 1'b0, 8'd130, 16'd200);
    idle(3);
    check("flag on an ended channel opens epoch 3 without an abort",
          event_is(first, EVT_DETECT, 1, 3) && abort_cycle.size() == aborts && state_of(1) == CHAN_OPEN);

    // RELEASE
    first = events.size();
    command(1'b1, 1, 3, 0);
    idle(2);
    check("RELEASE ends the packet at once", !last_error && state_of(1) == CHAN_ENDED && event_is(first, EVT_ENDED, 1, 3));
    command(1'b1, 1, 3, 0);
    check("RELEASE of an ended packet acknowledged without effect", !last_error && state_of(1) == CHAN_ENDED);

    // Symbol limit
    cfg_symbol_limit = 11'd5;
    flag(1, 2, 1'b0, 8'd10, 16'd100);
    repeat (4) symbol(2);
    idle(2);
    check("open after 4 symbols with a limit of 5", state_of(2) == CHAN_OPEN);
    first = events.size();
    symbol(2);
    idle(3);
    check("ended at the symbol limit", state_of(2) == CHAN_ENDED && event_is(first, EVT_ENDED, 2, 1));
    cfg_symbol_limit = 11'h7FF;

    // Window lost in the fetch
    flag(1, 3, 1'b0, 8'd20, 16'd100);
    idle(2);
    first = events.size();
    aborts = abort_cycle.size();
    fetch_drop_valid[1]   = 1'b1;
    fetch_drop_channel[1] = 4'd3;
    fetch_drop_epoch[1]   = 3'd0;
    step();
    fetch_drop_valid[1] = 1'b0;
    idle(4);
    check("fetch drop of an older epoch aborts that epoch and keeps the packet", state_of(3) == CHAN_OPEN
          && abort_cycle.size() == aborts + 1 && abort_epoch[aborts] == 0 && event_is(first, EVT_LANE_ABORT, 3, 0));
    fetch_drop_valid[1] = 1'b1;
    fetch_drop_epoch[1] = 3'd1;
    step();
    fetch_drop_valid[1] = 1'b0;
    idle(4);
    check("fetch drop of the current epoch aborts it", state_of(3) == CHAN_IDLE && abort_cycle.size() == aborts + 2
          && abort_channel[aborts + 1] == 3 && abort_epoch[aborts + 1] == 1);
    check("LANE_ABORT event with reason 3", event_is(first + 1, EVT_LANE_ABORT, 3, 1)
          && events[first + 1].field[15:8] == 8'd3);

    // Lane down with a RELEASE offered in the same cycle
    flag(0, 0, 1'b0, 8'd50, 16'd100);
    flag(1, 3, 1'b0, 8'd60, 16'd100);
    idle(2);
    first = events.size();
    aborts = abort_cycle.size();
    lane_down    = 2'b10;
    pend_valid   = 1'b1;
    pend_release = 1'b1;
    pend_channel = 4'd3;
    pend_epoch   = 3'd2;
    step();
    lane_down = 2'b00;
    while (!pend_ready) step();
    step();
    pend_valid = 1'b0;
    while (!pend_done) step();
    last_error = pend_error;
    idle(4);
    // Either the RELEASE or the lane abort takes channel 3, never both.
    if (last_error) begin
      check("lane down aborts channels 0 and 3 once each", abort_cycle.size() == aborts + 2
            && abort_channel[aborts] == 0 && abort_channel[aborts + 1] == 3);
      check("LANE_ABORT events name lane 1 and reason 1",
            event_is(first, EVT_LANE_ABORT, 0, 1) && event_is(first + 1, EVT_LANE_ABORT, 3, 2)
            && events[first].field == 16'h0101 && events[first + 1].field == 16'h0101);
      check("RELEASE after the lane abort is an error", state_of(3) == CHAN_IDLE);
    end else begin
      check("lane down aborts channel 0 only", abort_cycle.size() == aborts + 1 && abort_channel[aborts] == 0);
      check("RELEASE ends channel 3 and the LANE_ABORT skips it",
            event_is(first, EVT_ENDED, 3, 2) && event_is(first + 1, EVT_LANE_ABORT, 0, 1)
            && events[first + 1].field == 16'h0101 && state_of(3) == CHAN_ENDED && events.size() == first + 2);
    end
    check("channel 1 and 2, already ended, left alone", state_of(1) == CHAN_ENDED && state_of(2) == CHAN_ENDED);

    // Flags held across a lost round are taken and dropped
    first = events.size();
    round_drop = 1'b1;
    flag_valid[0]   = 1'b1;
    flag_channel[0] = 4'd0;
    flag_capture[0] = 1'b0;
    step();
    round_drop = 1'b0;
    while (!flag_ready[0]) step();
    step();
    flag_valid[0] = 1'b0;
    idle(4);
    check("flag held across a lost round dropped without an event", events.size() == first && state_of(0) == CHAN_IDLE);

    // Event backpressure fills the queue, then stops flags, losing none
    event_ready = 1'b0;
    first = events.size();
    idle(1);
    takes = 0;
    for (int n = 0; n < 2 * LANES + 2; n++) begin
      flag_valid[0]   = 1'b1;
      flag_channel[0] = 4'd0;
      flag_capture[0] = 1'b1;
      #1;
      for (int wait_cycle = 0; wait_cycle < 10 && !flag_ready[0]; wait_cycle++) step();
      step();
      flag_valid[0] = 1'b0;
      idle(2);
    end
    check("flags stop once the event queue is full", takes == 2 * LANES);
    event_ready = 1'b1;
    idle(2 * LANES + 4);
    begin
      bit in_order;

      in_order = events.size() == first + takes && events[first].event_type == EVT_DETECT;
      for (int n = 1; n < takes && in_order; n++) begin
        in_order = event_is(first + n, EVT_RESTART, 0, int'(events[first].epoch) + n);
      end
      check("every taken flag's event delivered in order", in_order);
    end

    // Symbol of the old epoch issued as the restart is taken
    flag(0, 2, 1'b0, 8'd70, 16'd100);
    command(1'b0, 2, 2, 2);
    idle(2);
    flag(0, 2, 1'b1, 8'd80, 16'd900);
    sym_issued_valid   = 1'b1;
    sym_issued_channel = 4'd2;
    sym_issued_epoch   = dut.epoch[2] - 1'b1;
    step();
    sym_issued_valid = 1'b0;
    command(1'b0, 2, 3, 2);
    symbol(2);
    idle(3);
    check("symbol of the aborted epoch not counted for the new one", state_of(2) == CHAN_OPEN);

    // Core reset in mid-traffic, then a flag in the first cycle after it
    flag_valid[1]   = 1'b1;
    flag_channel[1] = 4'd3;
    flag_capture[1] = 1'b0;
    rst_n = 1'b0;
    #1;
    idle(2);
    check("nothing leaves the controller in reset", !event_valid && !abort_lanes_valid && replay_load == '0
          && !stream_start_valid && channel_state == '0);
    flag_valid[1]   = 1'b0;
    flag_valid[0]   = 1'b1;
    flag_channel[0] = 4'd1;
    flag_capture[0] = 1'b0;
    flag_start[0]   = 8'd5;
    rst_n = 1'b1;
    first = events.size();
    #1;
    check("flag taken in the first cycle after reset", flag_ready[0]);
    step();
    flag_valid[0] = 1'b0;
    idle(3);
    check("reset clears epochs and states", event_is(first, EVT_DETECT, 1, 1) && state_of(0) == CHAN_IDLE
          && state_of(2) == CHAN_IDLE);

    // SAME-CYCLE FLAG AND PACKET END
    // Channel 1 is open with epoch 1. The flag is taken first and the command
    // is judged against the epoch that the flag opens.
    first = events.size();
    flag_and_command(0, 1, 1'b1, 8'd30, 1'b0, 2, 3);
    check("flag and PACKET_END in one cycle: flag taken in the cycle offered", take_cycle == offer_cycle);
    check("PACKET_END for the new epoch accepted after the capture", !last_error && state_of(1) == CHAN_OPEN
          && event_is(first, EVT_RESTART, 1, 2));
    repeat (3) symbol(1);
    idle(3);
    check("the new epoch ends at the count of that PACKET_END", state_of(1) == CHAN_ENDED
          && event_is(first + 1, EVT_ENDED, 1, 2) && events[first + 1].field[10:0] == 11'd3);

    first = events.size();
    flag_and_command(1, 1, 1'b0, 8'd35, 1'b1, 2, 0);
    check("RELEASE of the ended epoch in the cycle of a detection is an error 4", last_error
          && state_of(1) == CHAN_OPEN && event_is(first, EVT_DETECT, 1, 3) && events.size() == first + 1);

    first = events.size();
    flag_and_command(0, 1, 1'b1, 8'd40, 1'b1, 4, 0);
    idle(2);
    check("RELEASE of the new epoch in the cycle of a capture ends it", !last_error && state_of(1) == CHAN_ENDED
          && event_is(first, EVT_RESTART, 1, 4) && event_is(first + 1, EVT_ENDED, 1, 4));

    // WINDOW LOST OF AN ENDED EPOCH
    // Channel 2 ends at once, a detection opens its next epoch, and the fetch
    // then drops a window of the ended epoch. Only that epoch is aborted.
    flag(1, 2, 1'b0, 8'd50, 16'd100);
    command(1'b0, 2, 1, 0);
    check("PACKET_END at the issued count ends channel 2 at once", !last_error && state_of(2) == CHAN_ENDED);
    flag(1, 2, 1'b0, 8'd60, 16'd100);
    idle(2);
    first = events.size();
    aborts = abort_cycle.size();
    drop_window(2, 1);
    check("window lost of the ended epoch aborts that epoch alone", abort_cycle.size() == aborts + 1
          && abort_channel[aborts] == 2 && abort_epoch[aborts] == 1);
    check("its LANE_ABORT names the ended epoch with reason 3", event_is(first, EVT_LANE_ABORT, 2, 1)
          && events[first].field[15:8] == 8'd3 && events.size() == first + 1);
    check("the next packet stays open", state_of(2) == CHAN_OPEN && dut.epoch[2] == 3'd2);

    // The same two epochs back: RELEASE, a detection, then a capture, and
    // only then the drop of the released epoch's window.
    command(1'b1, 2, 2, 0);
    flag(1, 2, 1'b0, 8'd62, 16'd100);
    idle(2);
    flag(1, 2, 1'b1, 8'd64, 16'd900);
    idle(2);
    first = events.size();
    aborts = abort_cycle.size();
    drop_window(2, 2);
    check("window lost two epochs back aborts that epoch alone", abort_cycle.size() == aborts + 1
          && abort_channel[aborts] == 2 && abort_epoch[aborts] == 2 && event_is(first, EVT_LANE_ABORT, 2, 2)
          && state_of(2) == CHAN_OPEN && dut.epoch[2] == 3'd4);

    // A drop of the current epoch of an idle channel changes nothing.
    flag(1, 3, 1'b0, 8'd66, 16'd100);
    drop_window(3, 1);
    first = events.size();
    aborts = abort_cycle.size();
    drop_window(3, 1);
    check("drop of an idle channel's current epoch is ignored", abort_cycle.size() == aborts
          && events.size() == first && state_of(3) == CHAN_IDLE);

    // HELD START OF AN ABORTED EPOCH
    // The synchronizer holds channel 2's start. A capture aborts that epoch,
    // so the held start is withdrawn and the new epoch's start follows.
    stream_start_ready = 1'b0;
    flag(1, 2, 1'b1, 8'd68, 16'd1000);
    idle(2);
    check("start of the capture offered and held", stream_start_valid && stream_start_channel == 4'd2
          && stream_start_epoch == 3'd5);
    flag(1, 2, 1'b1, 8'd70, 16'd1100);
    step();
    check("the held start of the aborted epoch is withdrawn", !(stream_start_valid && stream_start_epoch == 3'd5));
    idle(2);
    check("the new epoch's start is offered", stream_start_valid && stream_start_channel == 4'd2
          && stream_start_epoch == 3'd6);
    stream_start_ready = 1'b1;
    idle(2);

    // LANE RESET DURING A DRAIN
    // Channel 3 has ended and drains; channel 0 is open. Only channel 0 is
    // aborted.
    flag(0, 3, 1'b0, 8'd80, 16'd100);
    command(1'b0, 3, int'(dut.epoch[3]), 1);
    symbol(3);
    idle(3);
    check("channel 3 ended after its one symbol", state_of(3) == CHAN_ENDED);
    flag(0, 0, 1'b0, 8'd90, 16'd100);
    idle(2);
    first = events.size();
    aborts = abort_cycle.size();
    lane_down = 2'b01;
    step();
    lane_down = 2'b00;
    idle(6);
    check("lane reset during a drain aborts the open channels only", abort_cycle.size() == aborts + 2
          && abort_channel[aborts] == 0 && abort_channel[aborts + 1] == 2 && event_is(first, EVT_LANE_ABORT, 0, 1)
          && event_is(first + 1, EVT_LANE_ABORT, 2, int'(dut.epoch[2])) && events.size() == first + 2);
    check("the ended channel keeps draining", state_of(3) == CHAN_ENDED && state_of(0) == CHAN_IDLE
          && state_of(2) == CHAN_IDLE);

    // CAPTURE FLAG HELD ACROSS A LANE RESET
    // The dropped flag must not change the epoch that the lane abort names.
    flag(0, 0, 1'b0, 8'd100, 16'd100);
    idle(2);
    first = events.size();
    aborts = abort_cycle.size();
    begin
      logic [EPOCH_BITS-1:0] open_epoch;

      open_epoch = dut.epoch[0];
      lane_down       = 2'b01;
      flag_valid[1]   = 1'b1;
      flag_channel[1] = 4'd0;
      flag_capture[1] = 1'b1;
      flag_start[1]   = 8'd110;
      #1;
      check("capture offered with the lane reset is taken and dropped", flag_ready[1]);
      step();
      lane_down     = 2'b00;
      flag_valid[1] = 1'b0;
      idle(6);
      check("lane abort after a dropped capture names the open packet's epoch", abort_cycle.size() == aborts + 1
            && abort_channel[aborts] == 0 && abort_epoch[aborts] == int'(open_epoch)
            && event_is(first, EVT_LANE_ABORT, 0, int'(open_epoch)));
    end

    // CAPTURE ON A DISABLED CHANNEL
    // The flag is taken and dropped. The open packet runs on under its own
    // epoch, so its symbols count and its PACKET_END is accepted.
    flag(0, 1, 1'b0, 8'd112, 16'd100);
    idle(2);
    begin
      logic [EPOCH_BITS-1:0] open_epoch;

      open_epoch = dut.epoch[1];
      cfg_channel_enable[1] = 1'b0;
      first = events.size();
      aborts = abort_cycle.size();
      flag(0, 1, 1'b1, 8'd114, 16'd900);
      idle(2);
      check("capture on a disabled channel dropped", events.size() == first && abort_cycle.size() == aborts
            && state_of(1) == CHAN_OPEN);
      command(1'b0, 1, int'(open_epoch), 2);
      check("PACKET_END for the open packet's epoch accepted", !last_error);
      sym_issued_valid   = 1'b1;
      sym_issued_channel = 4'd1;
      sym_issued_epoch   = open_epoch;
      step();
      step();
      sym_issued_valid = 1'b0;
      idle(3);
      check("its symbols count and end it", state_of(1) == CHAN_ENDED
            && event_is(first, EVT_ENDED, 1, int'(open_epoch)) && events[first].field[10:0] == 11'd2);
      cfg_channel_enable[1] = 1'b1;
    end

    // Symbol limit 0: the packet ends as soon as it opens
    cfg_symbol_limit = 11'd0;
    first = events.size();
    aborts = abort_cycle.size();
    flag(0, 1, 1'b0, 8'd116, 16'd100);
    idle(3);
    check("limit 0: DETECT then ENDED of its epoch with 0 symbols, and no abort",
          events.size() == first + 2 && event_is(first, EVT_DETECT, 1, int'(events[first].epoch))
          && event_is(first + 1, EVT_ENDED, 1, int'(events[first].epoch)) && events[first + 1].field[10:0] == 11'd0
          && abort_cycle.size() == aborts && state_of(1) == CHAN_ENDED);
    cfg_symbol_limit = 11'h7FF;

    // EVENT STALL AT THE EDGE OF THE STATED RANGE
    // With the event stream stalled and the queue empty, one flag on every
    // channel is taken in the cycle offered and loads its pointer in the
    // next; a further flag waits for a packet to leave.
    event_ready = 1'b0;
    idle(2);
    begin
      bit in_bound;

      in_bound = 1'b1;
      for (int n = 0; n < CHANNELS; n++) begin
        flag(n % LANES, n, 1'b0, 8'(120 + n), 16'd100);
        step();
        in_bound &= take_cycle == offer_cycle && load_cycle[n] == take_cycle + 1;
      end
      check("one flag per channel during a stall meets the bound", in_bound);
    end
    first = events.size();
    flag_valid[0]   = 1'b1;
    flag_channel[0] = 4'd3;
    flag_capture[0] = 1'b1;
    flag_start[0]   = 8'd130;
    idle(20);
    check("a further flag waits while the stream is stalled", !flag_ready[0] && load_cycle[3] < offer_cycle);
    event_ready = 1'b1;
    while (!flag_ready[0]) step();
    step();
    flag_valid[0] = 1'b0;
    idle(20);
    check("it is taken once a packet has left, and no event is lost", events.size() >= first + 5
          && event_is(first + 4, EVT_RESTART, 3, int'(dut.epoch[3])));

    // Drops of two rings that meet
    // Each must abort its epoch, whether the drops come in one cycle or the
    // second comes while the first waits for its turn.
    flag(0, 1, 1'b0, 8'd70, 16'd100);
    flag(1, 2, 1'b0, 8'd71, 16'd100);
    idle(2);
    aborts = abort_cycle.size();
    fetch_drop_valid      = 2'b11;
    fetch_drop_channel[0] = 4'd1;
    fetch_drop_epoch[0]   = dut.epoch[1];
    fetch_drop_channel[1] = 4'd2;
    fetch_drop_epoch[1]   = dut.epoch[2];
    step();
    fetch_drop_valid = '0;
    idle(6);
    check("drops of two rings in one cycle abort both", state_of(1) == CHAN_IDLE && state_of(2) == CHAN_IDLE
          && abort_cycle.size() == aborts + 2);
    flag(0, 1, 1'b0, 8'd72, 16'd100);
    flag(1, 2, 1'b0, 8'd73, 16'd100);
    idle(2);
    aborts = abort_cycle.size();
    fetch_drop_valid[0]   = 1'b1;
    fetch_drop_channel[0] = 4'd1;
    fetch_drop_epoch[0]   = dut.epoch[1];
    step();
    fetch_drop_valid[0]   = 1'b0;
    fetch_drop_valid[1]   = 1'b1;
    fetch_drop_channel[1] = 4'd2;
    fetch_drop_epoch[1]   = dut.epoch[2];
    step();
    fetch_drop_valid[1] = 1'b0;
    idle(6);
    check("a drop that comes while another waits aborts its epoch too", state_of(1) == CHAN_IDLE
          && state_of(2) == CHAN_IDLE && abort_cycle.size() == aborts + 2);

    // SIX FLAGS AHEAD OF WAITING DROPS AND A PACKET END
    // Six lanes: channels 1, 3 and 5 are open. The fetch drops of channels
    // 1 and 3 arrive one cycle before six flags on the even channels, and a
    // RELEASE of channel 5 comes with the flags. Every flag must go first, so
    // that the last one's first replay read, a cycle after its pointer is
    // loaded, comes by cycle 8 of the offer.
    for (int lane = 0; lane < 3; lane++) begin
      six_flag_valid[lane]   = 1'b1;
      six_flag_channel[lane] = CH_BITS'(2 * lane + 1);
      six_flag_start[lane]   = 8'(10 + lane);
      #1;
      while (!six_flag_ready[lane]) step();
      step();
      six_flag_valid[lane] = 1'b0;
    end
    idle(4);
    check("six lanes: channels 1, 3 and 5 open", six_channel_state[3:2] == CHAN_OPEN
          && six_channel_state[7:6] == CHAN_OPEN && six_channel_state[11:10] == CHAN_OPEN);
    six_events.delete();
    six_drop_valid      = 6'b000011;
    six_drop_channel[0] = 4'd1;
    six_drop_epoch[0]   = dut_six.epoch[1];
    six_drop_channel[1] = 4'd3;
    six_drop_epoch[1]   = dut_six.epoch[3];
    step();
    six_drop_valid = '0;
    begin
      int offer;
      int last_read;
      bit drops_wait;

      offer = cycle;
      drops_wait = dut_six.drop_wait[1] && dut_six.drop_wait[3];
      for (int lane = 0; lane < SIX_LANES; lane++) begin
        six_flag_valid[lane]   = 1'b1;
        six_flag_channel[lane] = CH_BITS'(2 * lane);
        six_flag_start[lane]   = 8'(40 + lane);
      end
      six_pend_valid   = 1'b1;
      six_pend_release = 1'b1;
      six_pend_channel = 4'd5;
      six_pend_epoch   = dut_six.epoch[5];
      #1;
      for (int wait_cycle = 0; wait_cycle < 20 && (six_flag_valid != '0 || six_pend_valid); wait_cycle++) begin
        logic [SIX_LANES-1:0] taken;
        bit                   pend_taken;

        taken      = six_flag_valid & six_flag_ready;
        pend_taken = six_pend_valid && six_pend_ready;
        step();
        six_flag_valid = six_flag_valid & ~taken;
        if (pend_taken) six_pend_valid = 1'b0;
      end
      idle(4);

      last_read = 0;
      for (int lane = 0; lane < SIX_LANES; lane++) begin
        if (six_load_cycle[2 * lane] + 1 - offer > last_read) last_read = six_load_cycle[2 * lane] + 1 - offer;
      end
      $display("FIGURE six_flags_last_read_cycle %0d", last_read);
      check("six lanes: both drops wait as the six flags are offered", drops_wait);
      check($sformatf("six flags ahead of two drops and a RELEASE: last first read at cycle %0d, bound 8", last_read),
            last_read <= 8);
      check("six lanes: the six flags take the event pushes of cycles 0 to 5",
            six_events.size() == 9 && six_events[0].event_type == EVT_DETECT && six_events[5].event_type == EVT_DETECT);
      check("six lanes: the drops abort channels 1 and 3 after the flags, with reason 3",
            six_abort_cycle[1] - offer >= 6 && six_abort_cycle[3] - offer >= 6
            && six_abort_cycle[1] - offer <= 8 && six_abort_cycle[3] - offer <= 8
            && six_events[6].event_type == EVT_LANE_ABORT && six_events[6].field[15:8] == 8'd3
            && six_events[7].event_type == EVT_LANE_ABORT && six_events[7].field[15:8] == 8'd3);
      check("six lanes: the RELEASE ends channel 5 last", six_events[8].event_type == EVT_ENDED
            && int'(six_events[8].channel) == 5 && six_channel_state[11:10] == CHAN_ENDED);
    end

    idle(4);
    if (errors == 0 && misses == 0) begin
      $display("PASS restart_ctrl_tb");
    end else if (errors == 0) begin
      $display("FAIL restart_ctrl_tb: %0d known misses", misses);
    end else begin
      $display("FAIL restart_ctrl_tb: %0d errors, %0d known misses", errors, misses);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL restart_ctrl_tb: time-out (pend_valid %0b ready %0b done %0b flag_valid %b)", pend_valid, pend_ready, pend_done, flag_valid);
    $finish;
  end

endmodule
