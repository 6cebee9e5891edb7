const
  CHANNELS:    2;
  EPOCHS:      2;    -- packets per channel in one run
  DEPTH:       4;    -- instants per channel in the ring (256)
  FILL:        2;    -- ring_fill at which a lane judges a channel (33)
  SPAN:        2;    -- a flag start lies at most SPAN-1 instants back (32)
  WAIT_MAX:    1;    -- instant ticks a flag may wait before it is dropped (8)
  LIMIT:       2;    -- SYMBOL_LIMIT
  PACKETS:     2;    -- flags accepted in one run, over both channels

type
  channel_t:    scalarset(CHANNELS);
  epoch_t:      0..EPOCHS;       -- 0 before the first packet
  instant_t:    0..DEPTH-1;
  -- Instants are kept relative to the writer: position 1 is the newest
  -- complete instant, 0 the one not yet written, DEPTH+1 stands for older.
  position_t:   0..DEPTH+1;
  symbol_t:     0..LIMIT;
  chan_state_t: enum { IDLE, OPEN, ENDED };
  fec_state_t:  enum { F_NONE, F_RUN, F_ENDED, F_ABORTED };
  pipe_kind_t:  enum { P_SYMBOL, P_END };

var
  -- ROUND ASSEMBLER
  fill:           0..FILL;
  lane_up:        boolean;
  lane_downs:     0..1;
  lane_down_sent: boolean;

  -- DETECTOR LANE
  flag: record
    full:    boolean;
    channel: channel_t;
    start:   position_t;
    capture: boolean;
    wait:    0..WAIT_MAX+1;
    stale:   boolean;     -- ghost, start lies before a resume
  end;

  -- RESTART CONTROLLER
  rc: array [channel_t] of record
    state:   chan_state_t;
    epoch:   epoch_t;
    target:  symbol_t;    -- 0 until PACKET_END
    issued:  symbol_t;
    active:  boolean;
    pointer: position_t;
  end;
  packets:   0..PACKETS;
  lane_mask: array [channel_t] of boolean;
  bcast: record
    full:          boolean;
    channel:       channel_t;
    abort:         boolean;
    abort_epoch:   epoch_t;
    start:         boolean;
    start_epoch:   epoch_t;
    start_instant: position_t;
  end;

  -- SAMPLE FETCH
  overrun: array [channel_t] of record
    full:  boolean;
    epoch: epoch_t;
  end;
  fetched: record
    full:    boolean;
    channel: channel_t;
    epoch:   epoch_t;
    instant: position_t;
  end;

  -- SYNCHRONIZER
  sync: array [channel_t] of record
    epoch:     epoch_t;
    running:   boolean;
    next:      position_t;
    end_epoch: epoch_t;   -- END marker waiting for the pipe
    end_count: symbol_t;  -- ghost, 0 accepts any count
  end;
  issued_msg: record
    full:    boolean;
    channel: channel_t;
    epoch:   epoch_t;
  end;

  -- FFT AND ESTIMATOR
  pipe: record
    full:    boolean;
    kind:    pipe_kind_t;
    channel: channel_t;
    epoch:   epoch_t;
    count:   symbol_t;    -- ghost, END only
  end;

  -- FEC SIDE AND MAC
  fec: array [channel_t] of array [1..EPOCHS] of record
    state:     fec_state_t;
    delivered: symbol_t;
  end;
  command_sent: array [channel_t] of array [1..EPOCHS] of boolean;
  command: record
    full:    boolean;
    release: boolean;
    channel: channel_t;
    epoch:   epoch_t;
  end;

-- HELPERS

-- What the 8-bit subtraction instant_now - pointer gives.
function age(position: position_t): instant_t;
begin
  return (position + DEPTH - 1) % DEPTH;
end;

function flag_fresh(): boolean;
var a: instant_t;
begin
  a := age(flag.start);
  if flag.wait > WAIT_MAX then
    return false;
  end;
  if fill < FILL then
    return a < fill;
  end;
  return a <= SPAN - 1 + WAIT_MAX;
end;

function readable(c: channel_t): boolean;
var a: instant_t;
begin
  a := age(rc[c].pointer);
  return a <= DEPTH - 2 & (fill = FILL | a < fill);
end;

function older(position: position_t): position_t;
begin
  if position <= DEPTH then
    return position + 1;
  end;
  return position;
end;

procedure clear_flag();
begin
  flag.full := false;
  undefine flag.channel;
  undefine flag.start;
  undefine flag.capture;
  undefine flag.wait;
  undefine flag.stale;
end;

procedure clear_bcast();
begin
  bcast.full := false;
  undefine bcast.channel;
  undefine bcast.abort;
  undefine bcast.abort_epoch;
  undefine bcast.start;
  undefine bcast.start_epoch;
  undefine bcast.start_instant;
end;

procedure clear_fetched();
begin
  fetched.full := false;
  undefine fetched.channel;
  undefine fetched.epoch;
  undefine fetched.instant;
end;

procedure clear_issued();
begin
  issued_msg.full := false;
  undefine issued_msg.channel;
  undefine issued_msg.epoch;
end;

procedure clear_pipe();
begin
  pipe.full := false;
  undefine pipe.kind;
  undefine pipe.channel;
  undefine pipe.epoch;
  undefine pipe.count;
end;

procedure clear_command();
begin
  command.full := false;
  undefine command.release;
  undefine command.channel;
  undefine command.epoch;
end;

procedure clear_overrun(c: channel_t);
begin
  overrun[c].full := false;
  undefine overrun[c].epoch;
end;

procedure stop_stream(c: channel_t);
begin
  rc[c].active := false;
  undefine rc[c].pointer;
end;

-- Ending is taken as atomic with the synchronizer's stop because a symbol
-- lasts 15,360 cycles and the restart controller answers within two.
procedure end_packet(c: channel_t; expect: symbol_t);
begin
  assert rc[c].state = OPEN "end of a packet that is not open";
  rc[c].state := ENDED;
  stop_stream(c);
  if sync[c].epoch = rc[c].epoch & sync[c].running then
    sync[c].running := false;
    sync[c].end_epoch := rc[c].epoch;
    sync[c].end_count := expect;
  end;
end;

-- START

startstate "reset"
begin
  fill := 0;
  packets := 0;
  lane_up := true;
  lane_downs := 0;
  lane_down_sent := false;
  clear_flag();
  for c: channel_t do
    rc[c].state := IDLE;
    rc[c].epoch := 0;
    rc[c].target := 0;
    rc[c].issued := 0;
    stop_stream(c);
    lane_mask[c] := false;
    clear_overrun(c);
    sync[c].epoch := 0;
    sync[c].running := false;
    undefine sync[c].next;
    sync[c].end_epoch := 0;
    undefine sync[c].end_count;
    for e: 1..EPOCHS do
      fec[c][e].state := F_NONE;
      fec[c][e].delivered := 0;
      command_sent[c][e] := false;
    end;
  end;
  clear_bcast();
  clear_fetched();
  clear_issued();
  clear_pipe();
  clear_command();
end;

-- ROUND ASSEMBLER

-- The fetch sees the tick in the same cycle, and a stream one instant short of
-- looking caught up (age DEPTH-2) is declared overrun instead of aliasing.
rule "instant tick"
  lane_up
==>
begin
  for c: channel_t do
    if rc[c].active then
      if age(rc[c].pointer) = DEPTH - 2 & !overrun[c].full then
        overrun[c].full := true;
        overrun[c].epoch := rc[c].epoch;
      end;
      rc[c].pointer := older(rc[c].pointer);
    end;
    if sync[c].running then
      sync[c].next := older(sync[c].next);
    end;
  end;
  if flag.full then
    if flag.wait <= WAIT_MAX then
      flag.wait := flag.wait + 1;
    end;
    flag.start := older(flag.start);
  end;
  if fetched.full then
    fetched.instant := older(fetched.instant);
  end;
  if bcast.full & bcast.start then
    bcast.start_instant := older(bcast.start_instant);
  end;
  if fill < FILL then
    fill := fill + 1;
  end;
end;

rule "lane down"
  lane_up & lane_downs = 0
==>
begin
  lane_up := false;
  lane_downs := 1;
  fill := 0;
  lane_down_sent := true;
  if flag.full then
    flag.stale := true;
  end;
end;

rule "lane up"
  !lane_up
==>
begin
  lane_up := true;
end;

-- DETECTOR LANE

ruleset c: channel_t; k: 0..SPAN-1 do
  rule "flag"
    lane_up & fill = FILL & !flag.full & rc[c].epoch < EPOCHS & packets < PACKETS
  ==>
  begin
    flag.full := true;
    flag.channel := c;
    flag.start := k + 1;
    flag.capture := rc[c].state = OPEN;
    flag.wait := 0;
    flag.stale := false;
  end;
end;

-- RESTART CONTROLLER

rule "drop stale flag"
  flag.full & !flag_fresh()
==>
begin
  clear_flag();
end;

rule "accept flag"
  flag.full & flag_fresh() & !bcast.full & !lane_down_sent
  & !(exists c: channel_t do lane_mask[c] end)
==>
var c: channel_t;
begin
  c := flag.channel;
  assert !flag.stale "flag start lies before the last resume";
  assert flag.start >= 1 & flag.start <= DEPTH - 1 "flag start already overwritten";
  assert !(rc[c].state = OPEN & !flag.capture) "detection flag on an open channel";
  bcast.full := true;
  bcast.channel := c;
  bcast.abort := rc[c].state = OPEN;
  if rc[c].state = OPEN then
    bcast.abort_epoch := rc[c].epoch;
  end;
  rc[c].epoch := rc[c].epoch + 1;
  rc[c].state := OPEN;
  rc[c].target := 0;
  rc[c].issued := 0;
  rc[c].active := true;
  rc[c].pointer := flag.start;
  packets := packets + 1;
  clear_overrun(c);
  bcast.start := true;
  bcast.start_epoch := rc[c].epoch;
  bcast.start_instant := flag.start;
  clear_flag();
end;

-- One registered copy per region, applied everywhere in the same cycle.
rule "broadcast"
  bcast.full
==>
var c: channel_t;
begin
  c := bcast.channel;
  if bcast.abort then
    if fetched.full & fetched.channel = c & fetched.epoch = bcast.abort_epoch then
      clear_fetched();
    end;
    if sync[c].epoch = bcast.abort_epoch then
      assert sync[c].end_epoch != bcast.abort_epoch "abort of an ending epoch";
      sync[c].running := false;
    end;
    if pipe.full & pipe.channel = c & pipe.epoch = bcast.abort_epoch then
      clear_pipe();
    end;
    assert fec[c][bcast.abort_epoch].state != F_ENDED "abort of an ended packet";
    fec[c][bcast.abort_epoch].state := F_ABORTED;
  end;
  if bcast.start then
    assert !sync[c].running "stream started over a running one";
    sync[c].epoch := bcast.start_epoch;
    sync[c].running := true;
    sync[c].next := bcast.start_instant;
  end;
  clear_bcast();
end;

rule "lane down seen"
  lane_down_sent
==>
begin
  for c: channel_t do
    lane_mask[c] := rc[c].state = OPEN;
  end;
  lane_down_sent := false;
end;

ruleset c: channel_t do
  rule "lane abort"
    lane_mask[c] & !bcast.full
  ==>
  begin
    if rc[c].state = OPEN then
      bcast.full := true;
      bcast.channel := c;
      bcast.abort := true;
      bcast.abort_epoch := rc[c].epoch;
      bcast.start := false;
      rc[c].state := IDLE;
      stop_stream(c);
        end;
    lane_mask[c] := false;
  end;

  rule "overrun abort"
    overrun[c].full & !bcast.full
  ==>
  begin
    if overrun[c].epoch = rc[c].epoch & rc[c].active then
      bcast.full := true;
      bcast.channel := c;
      bcast.abort := true;
      bcast.abort_epoch := rc[c].epoch;
      bcast.start := false;
      rc[c].state := IDLE;
      stop_stream(c);
        end;
    clear_overrun(c);
  end;
end;

rule "symbol issued"
  issued_msg.full
==>
var c: channel_t;
begin
  c := issued_msg.channel;
  assert issued_msg.epoch <= rc[c].epoch "symbol of an epoch not yet opened";
  if issued_msg.epoch = rc[c].epoch & rc[c].state = OPEN then
    rc[c].issued := rc[c].issued + 1;
    if (rc[c].target != 0 & rc[c].issued >= rc[c].target) | rc[c].issued = LIMIT then
      end_packet(c, rc[c].issued);
    end;
  end;
  clear_issued();
end;

rule "packet end command"
  command.full
==>
var c: channel_t;
begin
  c := command.channel;
  if command.epoch = rc[c].epoch & rc[c].state = OPEN then
    if command.release then
      end_packet(c, 0);
    else
      rc[c].target := 1;
      if rc[c].issued >= 1 then
        end_packet(c, 0);
      end;
    end;
  end;
  clear_command();
end;

-- SAMPLE FETCH

ruleset c: channel_t do
  rule "ring read"
    rc[c].active & !fetched.full & readable(c)
    & !(overrun[c].full & overrun[c].epoch = rc[c].epoch)
  ==>
  begin
    assert rc[c].pointer >= 1 & rc[c].pointer <= DEPTH - 1 "read of an overwritten or unwritten instant";
    fetched.full := true;
    fetched.channel := c;
    fetched.epoch := rc[c].epoch;
    fetched.instant := rc[c].pointer;
    rc[c].pointer := rc[c].pointer - 1;
  end;
end;

rule "fetch drops stale sample"
  fetched.full & (fetched.epoch != rc[fetched.channel].epoch | !rc[fetched.channel].active)
==>
begin
  clear_fetched();
end;

-- SYNCHRONIZER

-- The broadcast lands one cycle after acceptance and a read takes two, so a
-- sample never overtakes its own stream start.
rule "sample to synchronizer"
  fetched.full & fetched.epoch = rc[fetched.channel].epoch & rc[fetched.channel].active
  & !(bcast.full & bcast.channel = fetched.channel)
  & sync[fetched.channel].end_epoch = 0 & !issued_msg.full & !pipe.full
==>
var c: channel_t;
begin
  c := fetched.channel;
  assert sync[c].epoch = fetched.epoch "sample of an epoch the synchronizer never started";
  if sync[c].running then
    assert fetched.instant = sync[c].next "replay out of order";
    sync[c].next := sync[c].next - 1;
    pipe.full := true;
    pipe.kind := P_SYMBOL;
    pipe.channel := c;
    pipe.epoch := fetched.epoch;
    undefine pipe.count;
    issued_msg.full := true;
    issued_msg.channel := c;
    issued_msg.epoch := fetched.epoch;
  end;
  clear_fetched();
end;

ruleset c: channel_t do
  rule "end marker"
    sync[c].end_epoch != 0 & !pipe.full
  ==>
  begin
    pipe.full := true;
    pipe.kind := P_END;
    pipe.channel := c;
    pipe.epoch := sync[c].end_epoch;
    pipe.count := sync[c].end_count;
    sync[c].end_epoch := 0;
    undefine sync[c].end_count;
  end;
end;

-- FEC SIDE

rule "fec output"
  pipe.full
==>
var c: channel_t; e: epoch_t;
begin
  c := pipe.channel;
  e := pipe.epoch;
  -- An ABORT marker is sent at the broadcast, so it can overtake the
  -- draining symbols and END of an older, ended epoch.
  for later: 1..EPOCHS do
    if later > e then
      assert fec[c][later].delivered = 0 "older epoch after a newer one's symbols";
    end;
  end;
  if pipe.kind = P_SYMBOL then
    assert fec[c][e].state = F_NONE | fec[c][e].state = F_RUN "symbol after end or abort";
    fec[c][e].state := F_RUN;
    if fec[c][e].delivered < LIMIT then
      fec[c][e].delivered := fec[c][e].delivered + 1;
    else
      error "more symbols than the limit";
    end;
  else
    assert fec[c][e].state != F_ABORTED & fec[c][e].state != F_ENDED "end marker after end or abort";
    assert pipe.count = 0 | pipe.count = fec[c][e].delivered "symbol count differs at end";
    fec[c][e].state := F_ENDED;
  end;
  clear_pipe();
end;

-- MAC

ruleset c: channel_t; e: 1..EPOCHS; release: boolean do
  rule "command"
    !command.full & fec[c][e].delivered > 0 & !command_sent[c][e]
  ==>
  begin
    command.full := true;
    command.release := release;
    command.channel := c;
    command.epoch := e;
    command_sent[c][e] := true;
  end;
end;

-- PROPERTIES

invariant "one epoch owns the synchronizer state"
  forall c: channel_t do
    sync[c].running ->
      ((sync[c].epoch = rc[c].epoch & rc[c].state = OPEN)
       | (bcast.full & bcast.channel = c & bcast.abort & bcast.abort_epoch = sync[c].epoch))
  end;

invariant "fetched sample is not from the future"
  fetched.full -> fetched.epoch <= rc[fetched.channel].epoch;

liveness "packets leave the open state"
  forall c: channel_t do rc[c].state != OPEN end;

-- Time always advances, so a stuck message shows here rather than as a
-- deadlock.
liveness "everything drains"
  !flag.full & !bcast.full & !fetched.full & !issued_msg.full & !pipe.full
  & !command.full & !lane_down_sent
  & forall c: channel_t do !lane_mask[c] & !overrun[c].full & sync[c].end_epoch = 0 end;
