const
  NUMBER_RANGE: 4;                -- symbol numbers are kept modulo this
  CHANNEL_DEPTH: 3;               -- level changes in flight through one synchronizer
  UP_SYNC_RESET: true;            -- reset value of the eq_up and core_up synchronizers
  EQ_WAITS_FOR_CORE_DOWN: true;   -- eq leaves DOWN only after core_up is seen low
  FIRST_CARRIER_RULE: true;       -- after a link start eq drops the rest of an abandoned symbol

type
  buffer_t: 0..1;
  number_t: 0..NUMBER_RANGE-1;
  depth_t: 0..CHANNEL_DEPTH;
  eq_link_t: enum { EQ_DOWN, EQ_DOWN_SEEN, EQ_RUN };
  core_link_t: enum { CORE_DOWN, CORE_UP_WAIT, CORE_RUN };
  symbol_t: enum { SYMBOL_IDLE, SYMBOL_SKIP, SYMBOL_WRITE, SYMBOL_RECORD };
  owner_t: enum { OWNER_FREE, OWNER_EQ, OWNER_CORE };

  -- A two-flop synchronizer. The sender flop is level, the receiver output is seen, and
  -- pending counts the changes still on their way. After a receiver reset the output
  -- holds its reset value until it first samples the sender (fresh).
  channel_t: record
    level: boolean;
    seen: boolean;
    pending: depth_t;
    fresh: boolean;
  end;

  done_info_t: record
    valid: boolean;
    buffer: buffer_t;
    number: number_t;
  end;

  handed_t: record
    buffer: buffer_t;
    number: number_t;
    whole: boolean;
  end;

var
  eq_up: channel_t;
  core_up: channel_t;
  done: channel_t;
  release: array [buffer_t] of channel_t;

  -- EQ SIDE
  eq_link: eq_link_t;
  eq_symbol: symbol_t;
  write_buffer: buffer_t;
  next_buffer: buffer_t;
  owner: array [buffer_t] of owner_t;
  release_reference: array [buffer_t] of boolean;
  symbol_number: number_t;
  done_info: done_info_t;

  -- CORE SIDE
  core_link: core_link_t;
  clearing: boolean;
  done_reference: boolean;
  queue: array [0..1] of done_info_t;
  queue_count: 0..2;
  reading: boolean;

  -- CHECKER STATE
  whole: boolean;                 -- symbol in writing began with its first carrier in this RUN
  handed: array [0..1] of handed_t;
  handed_count: 0..2;
  quiet: boolean;                 -- resets no longer strike
  passed: boolean;                -- flips on every symbol core finishes while quiet

-- SYNCHRONIZERS
-- A change that finds the channel full ends a pulse that the receiver never samples.
procedure send(var c: channel_t; v: boolean);
begin
  if c.level != v then
    c.level := v;
    if !c.fresh then
      if c.pending = CHANNEL_DEPTH then
        c.pending := c.pending - 1;
      else
        c.pending := c.pending + 1;
      end;
    end;
  end;
end;

-- A reset, or the return of a release toggle to 0 in DOWN, may end a pulse before the
-- receiver has sampled it, so the pulse is lost.
procedure send_low(var c: channel_t; swallow: boolean);
begin
  if c.level then
    if swallow & !c.fresh & c.pending > 0 then
      c.level := false;
      c.pending := c.pending - 1;
    else
      send(c, false);
    end;
  end;
end;

procedure receiver_reset(var c: channel_t; v: boolean);
begin
  c.seen := v;
  c.pending := 0;
  c.fresh := c.level != v;
end;

procedure deliver(var c: channel_t);
begin
  if c.fresh then
    c.seen := c.level;
    c.fresh := false;
  else
    c.seen := !c.seen;
    c.pending := c.pending - 1;
  end;
end;

procedure power_on(var c: channel_t; v: boolean);
begin
  c.level := false;
  c.seen := v;
  c.pending := 0;
  c.fresh := v;
end;

function busy(c: channel_t): boolean;
begin
  return c.fresh | c.pending > 0;
end;

-- The clear takes 2,048 core cycles against a few cycles for a synchronizer, so every
-- change made around the start of the clear, and the other side's answer to it, has
-- arrived when the clear ends.
function settled(): boolean;
begin
  return !busy(eq_up) & !busy(core_up) & !busy(done) & !busy(release[0]) & !busy(release[1]);
end;

-- A symbol lasts at least 108 eq cycles, and core captures done_info a few cycles after
-- the edge, so eq never writes the next record before core has taken the last one.
function done_taken(): boolean;
begin
  return !busy(done) & (done_reference = done.seen | core_link = CORE_DOWN);
end;

-- CHECKER
procedure clear_handed();
begin
  handed_count := 0;
  for i: 0..1 do
    undefine handed[i];
  end;
end;

procedure forget_handed(b: buffer_t);
begin
  for i: 0..1 do
    if i < handed_count then
      if handed[i].buffer = b then
        assert core_link = CORE_DOWN "buffer handed over again before core took it";
        if i = 0 then
          handed[0] := handed[1];
        end;
        undefine handed[1];
        handed_count := handed_count - 1;
      end;
    end;
  end;
end;

-- EQ SIDE
procedure invalidate_done_info();
begin
  done_info.valid := false;
  undefine done_info.buffer;
  undefine done_info.number;
end;

procedure abandon_symbol();
begin
  if eq_symbol = SYMBOL_WRITE then
    eq_symbol := SYMBOL_SKIP;
  elsif eq_symbol = SYMBOL_RECORD then
    eq_symbol := SYMBOL_IDLE;
  end;
  undefine write_buffer;
  whole := false;
end;

-- The done toggle and done_info have no reset and keep their levels.
procedure eq_reset(swallow_up: boolean);
begin
  eq_link := EQ_DOWN;
  send_low(eq_up, swallow_up);
  receiver_reset(core_up, UP_SYNC_RESET);
  for b: buffer_t do
    receiver_reset(release[b], false);
    release_reference[b] := false;
    owner[b] := OWNER_FREE;
  end;
  eq_symbol := SYMBOL_SKIP;
  undefine write_buffer;
  whole := false;
  next_buffer := 0;
  symbol_number := 0;
end;

-- CORE SIDE
procedure drop_queue();
begin
  queue_count := 0;
  reading := false;
  for i: 0..1 do
    undefine queue[i];
  end;
end;

procedure core_down();
begin
  drop_queue();
  send(core_up, false);
  core_link := CORE_DOWN;
  clearing := true;
end;

-- The toggles and done_info have no reset. The model starts them at 0 and invalid, and
-- does not explore other power-on levels.
startstate "power on"
begin
  power_on(eq_up, UP_SYNC_RESET);
  power_on(core_up, UP_SYNC_RESET);
  power_on(done, false);
  for b: buffer_t do
    power_on(release[b], false);
  end;
  eq_reset(false);
  invalidate_done_info();
  core_link := CORE_DOWN;
  clearing := true;
  done_reference := false;
  drop_queue();
  clear_handed();
  quiet := false;
  passed := false;
end;

-- RESETS
ruleset swallow_up: boolean do
  rule "eq reset"
    !quiet
  ==>
  begin
    eq_reset(swallow_up);
  end;
end;

-- The release toggles have no reset and keep their levels.
ruleset swallow_up: boolean do
  rule "core reset"
    !quiet
  ==>
  begin
    send_low(core_up, swallow_up);
    receiver_reset(eq_up, UP_SYNC_RESET);
    receiver_reset(done, false);
    done_reference := false;
    core_down();
  end;
end;

rule "resets stop"
  !quiet
==>
begin
  quiet := true;
end;

-- CROSSINGS
rule "eq_up reaches core" busy(eq_up) ==> begin deliver(eq_up); end;
rule "core_up reaches eq" busy(core_up) ==> begin deliver(core_up); end;
rule "done reaches core" busy(done) ==> begin deliver(done); end;
ruleset b: buffer_t do
  rule "release reaches eq" busy(release[b]) ==> begin deliver(release[b]); end;
end;

-- A link level may change twice before the receiver samples it, and then the pulse is
-- lost. The toggles change at most once a symbol, and a release pulse cut short by its
-- return to 0 is covered by send_low.
rule "core misses an eq_up pulse" eq_up.pending >= 2 ==> begin eq_up.pending := eq_up.pending - 2; end;
rule "eq misses a core_up pulse" core_up.pending >= 2 ==> begin core_up.pending := core_up.pending - 2; end;

-- EQ LINK
rule "eq sees core down"
  eq_link = EQ_DOWN & (!core_up.seen | !EQ_WAITS_FOR_CORE_DOWN)
==>
begin
  eq_link := EQ_DOWN_SEEN;
end;

rule "eq starts the link"
  eq_link = EQ_DOWN_SEEN & core_up.seen
==>
begin
  for b: buffer_t do
    owner[b] := OWNER_FREE;
    release_reference[b] := false;
  end;
  next_buffer := 0;
  symbol_number := 0;
  clear_handed();
  if eq_symbol = SYMBOL_SKIP & !FIRST_CARRIER_RULE then
    owner[0] := OWNER_EQ;
    write_buffer := 0;
    whole := false;
    eq_symbol := SYMBOL_WRITE;
  end;
  send(done, false);
  send(eq_up, true);
  eq_link := EQ_RUN;
end;

rule "eq loses core"
  eq_link = EQ_RUN & !core_up.seen
==>
begin
  abandon_symbol();
  send(eq_up, false);
  invalidate_done_info();
  eq_link := EQ_DOWN_SEEN;
end;

-- EQ SYMBOLS
rule "eq takes a first carrier"
  eq_link = EQ_RUN & eq_symbol = SYMBOL_IDLE & owner[next_buffer] = OWNER_FREE
==>
begin
  owner[next_buffer] := OWNER_EQ;
  write_buffer := next_buffer;
  whole := true;
  eq_symbol := SYMBOL_WRITE;
end;

rule "eq skips to a first carrier"
  eq_link = EQ_RUN & eq_symbol = SYMBOL_SKIP
==>
begin
  eq_symbol := SYMBOL_IDLE;
end;

rule "eq writes the last carrier"
  eq_link = EQ_RUN & eq_symbol = SYMBOL_WRITE & done_taken()
==>
begin
  done_info.valid := true;
  done_info.buffer := write_buffer;
  done_info.number := symbol_number;
  eq_symbol := SYMBOL_RECORD;
end;

rule "eq toggles done"
  eq_link = EQ_RUN & eq_symbol = SYMBOL_RECORD
==>
begin
  send(done, !done.level);
  owner[write_buffer] := OWNER_CORE;
  forget_handed(write_buffer);
  handed[handed_count].buffer := write_buffer;
  handed[handed_count].number := symbol_number;
  handed[handed_count].whole := whole;
  handed_count := handed_count + 1;
  symbol_number := (symbol_number + 1) % NUMBER_RANGE;
  next_buffer := 1 - write_buffer;
  undefine write_buffer;
  whole := false;
  eq_symbol := SYMBOL_IDLE;
end;

ruleset b: buffer_t do
  rule "eq sees a release"
    eq_link = EQ_RUN & release[b].seen != release_reference[b]
  ==>
  begin
    release_reference[b] := release[b].seen;
    if owner[b] != OWNER_CORE then
      assert core_link = CORE_DOWN "release of a buffer that core does not own";
    end;
    owner[b] := OWNER_FREE;
  end;
end;

-- CORE LINK
-- The release toggles return to 0 on the first core_clk edge in DOWN. The clear takes
-- 2,048 edges, so it never ends before they are back at 0.
ruleset swallow_0: boolean; swallow_1: boolean do
  rule "core returns the releases to 0"
    core_link = CORE_DOWN & (release[0].level | release[1].level)
  ==>
  begin
    send_low(release[0], swallow_0);
    send_low(release[1], swallow_1);
  end;
end;

rule "core clear ends"
  core_link = CORE_DOWN & clearing & !release[0].level & !release[1].level & settled()
==>
begin
  clearing := false;
end;

rule "core sees eq down"
  core_link = CORE_DOWN & !clearing & !eq_up.seen
==>
begin
  done_reference := false;
  send(core_up, true);
  core_link := CORE_UP_WAIT;
end;

-- eq lowers its done toggle on the edge that raises eq_up, and core enters RUN only after
-- two samples of eq_up, so the done synchronizer has delivered that change by then.
rule "core sees eq up"
  core_link = CORE_UP_WAIT & eq_up.seen & !busy(done)
==>
begin
  core_link := CORE_RUN;
end;

rule "core gives up waiting"
  core_link = CORE_UP_WAIT
==>
begin
  core_down();
end;

rule "core loses eq"
  core_link = CORE_RUN & !eq_up.seen
==>
begin
  core_down();
end;

-- CORE SYMBOLS
rule "core takes a done edge"
  core_link = CORE_RUN & done.seen != done_reference
==>
begin
  done_reference := done.seen;
  if done_info.valid then
    assert queue_count < 2 "third pending symbol";
    assert handed_count > 0 "symbol that eq did not complete since the link started";
    assert handed[0].buffer = done_info.buffer & handed[0].number = done_info.number
      "symbol taken twice or out of order";
    assert handed[0].whole "symbol not written from its first carrier";
    queue[queue_count] := done_info;
    queue_count := queue_count + 1;
    handed[0] := handed[1];
    undefine handed[1];
    handed_count := handed_count - 1;
  end;
end;

rule "core starts reading"
  core_link = CORE_RUN & queue_count > 0 & !reading
==>
begin
  reading := true;
end;

rule "core releases the buffer"
  core_link = CORE_RUN & reading
==>
begin
  send(release[queue[0].buffer], !release[queue[0].buffer].level);
  queue[0] := queue[1];
  undefine queue[1];
  queue_count := queue_count - 1;
  reading := false;
  if quiet then
    passed := !passed;
  end;
end;

-- PROPERTIES
ruleset b: buffer_t do
  invariant "eq never writes a buffer that core owns"
    (eq_symbol = SYMBOL_WRITE & write_buffer = b)
      -> !exists i: 0..1 do i < queue_count & queue[i].buffer = b end;

  invariant "core never reads a buffer that eq writes"
    (reading & queue[0].buffer = b) -> !(eq_symbol = SYMBOL_WRITE & write_buffer = b);
end;

invariant "toggles never pile up in a synchronizer"
  done.pending < CHANNEL_DEPTH & release[0].pending < CHANNEL_DEPTH & release[1].pending < CHANNEL_DEPTH;

liveness "a symbol passes after the resets stop" quiet & passed;
liveness "another symbol passes after the resets stop" quiet & !passed;
