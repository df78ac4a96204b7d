-- One row of tiles between its input and output buffers, through a stop

const
  TILES : 3;
  DEPTH : 2;
  OUTPUT_DEPTH : 2;
  BEATS : 2;
  BLOCKS : 3;

  -- row configuration, see below
  ROW : 1;

  -- broken rules
  --   1  the controller stops one column at a time, west to east (release 1.7)
  --   2  a stopping landing finishes on an empty FIFO without closure
  --   3  a tile closes an east channel while its drain can still send
  --   4  a tile closes an east channel while a pass-through beat is in its FIFO
  --   5  a tile reports stopped while a pass-through beat is in its FIFO
  --   6  the stop completes while beats wait in an output buffer (release 1.7)
  FAULT : 0;

type
  tile_t : 0..TILES-1;
  channel_t : 0..1;
  buffer_t : 0..1;
  count_t : 0..BLOCKS;
  beats_t : 0..BEATS;
  fifo_count_t : 0..DEPTH;

  -- origins 0 and 1 are the input channels, 2+t is tile t
  origin_t : 0..TILES+1;

  beat_t : record
    origin : origin_t;
    number : 1..BLOCKS;
    index : 0..BEATS-1;
  end;

  sequencer_t : enum { SEQ_IDLE, SEQ_RUNNING, SEQ_STOPPING, SEQ_STOPPED };
  control_t : enum { CTL_RUNNING, CTL_HOLDING, CTL_STOPPING, CTL_STOPPED };

var
  -- controller
  control : control_t;
  stop_column : 0..TILES;

  -- landing beat i waits for drain beat i, as when the landing and the drain
  -- name the same vectors in the same order
  follow : array [tile_t] of boolean;

  -- input buffers
  hold : array [channel_t] of boolean;
  sent : array [channel_t] of count_t;
  input_beat : array [channel_t] of 0..BEATS-1;

  -- west links: sender's credits, beats in flight, FIFO, and closure as the
  -- input register sees it
  credits : array [tile_t] of array [channel_t] of fifo_count_t;
  wire : array [tile_t] of array [channel_t] of array [0..DEPTH-1] of beat_t;
  wire_count : array [tile_t] of array [channel_t] of fifo_count_t;
  fifo : array [tile_t] of array [channel_t] of array [0..DEPTH-1] of beat_t;
  fifo_count : array [tile_t] of array [channel_t] of fifo_count_t;
  closed : array [tile_t] of array [channel_t] of boolean;

  -- sequencers and stream units
  sequencer : array [tile_t] of sequencer_t;
  compute : array [tile_t] of buffer_t;
  input_valid : array [tile_t] of array [buffer_t] of boolean;
  result_valid : array [tile_t] of array [buffer_t] of boolean;
  result_number : array [tile_t] of array [buffer_t] of count_t;
  landed : array [tile_t] of array [channel_t] of beats_t;
  landing_closed : array [tile_t] of array [channel_t] of boolean;
  drained : array [tile_t] of beats_t;
  made : array [tile_t] of count_t;

  -- east arbitration
  pass_block : array [tile_t] of array [channel_t] of boolean;
  pass_turn : array [tile_t] of array [channel_t] of boolean;

  -- output buffers
  output_count : array [channel_t] of 0..OUTPUT_DEPTH;
  output_beat : array [channel_t] of 0..BEATS-1;

  -- scoreboard, blocks taken in by their landing or output buffer
  delivered : array [origin_t] of count_t;


-- Row configurations
--
--   row  tile 0                 tile 1                 tile 2                 blocks
--   1    lands 0, drains to 0   lands 1, drains to 1   lands 0 and 1,         3 and 1
--                                                      drains to 0
--   2    lands 0, drains to 1   passes both            passes both            2 and 2
--   3    lands 0 and 1,         passes both            lands 1, drains to 0   3 and 1
--        drains to 1
--   4    as row 1                                                             1 and 3
--
-- A tile that only passes both channels through is left out of RUN_MASK.

function two_producers() : boolean;
begin
  return ROW = 1 | ROW = 4;
end;

function supply(k : channel_t) : count_t;
begin
  if ROW = 2 then
    return 2;
  elsif (k = 0) = (ROW = 4) then
    return 1;
  else
    return 3;
  endif;
end;

function runs(t : tile_t) : boolean;
begin
  return t = 0 | two_producers() | (ROW = 3 & t = 2);
end;

function lands(t : tile_t; k : channel_t) : boolean;
begin
  if two_producers() then
    return t = 2 | t = k;
  elsif ROW = 2 then
    return t = 0 & k = 0;
  else
    return t = 0 | (t = 2 & k = 1);
  endif;
end;

function drain_channel(t : tile_t) : channel_t;
begin
  if (two_producers() & t != 1) | (ROW = 3 & t = 2) then
    return 0;
  else
    return 1;
  endif;
end;

-- the origin of the blocks that a landing channel takes
function source(t : tile_t; k : channel_t) : origin_t;
begin
  if t < 2 then
    return k;
  elsif two_producers() then
    return 2 + k;
  else
    return 2;
  endif;
end;


-- Helpers

function transfer(t : tile_t) : buffer_t;
begin
  return 1 - compute[t];
end;

function active(t : tile_t) : boolean;
begin
  return sequencer[t] = SEQ_RUNNING | sequencer[t] = SEQ_STOPPING;
end;

function produced(o : origin_t) : count_t;
begin
  if o < 2 then
    return sent[o];
  else
    return made[o - 2];
  endif;
end;

function drain_in_block(t : tile_t) : boolean;
begin
  return drained[t] > 0 & drained[t] < BEATS;
end;

function drain_request(t : tile_t) : boolean;
begin
  return active(t) & result_valid[t][transfer(t)] & drained[t] < BEATS;
end;

-- A block in progress keeps its channel. A pass-through beat that waited
-- through a drain block gets the next one.
function drain_owns(t : tile_t; k : channel_t) : boolean;
begin
  return drain_channel(t) = k
       & !pass_block[t][k] & !pass_turn[t][k]
       & (drain_in_block(t) | drain_request(t));
end;

function room(t : tile_t; k : channel_t) : boolean;
begin
  if t < TILES-1 then
    return credits[t+1][k] > 0;
  else
    return output_count[k] < OUTPUT_DEPTH;
  endif;
end;

function east_closed(t : tile_t; k : channel_t) : boolean;
var nothing_to_pass : boolean;
    drain_done : boolean;
begin
  nothing_to_pass := lands(t, k) | (closed[t][k] & (fifo_count[t][k] = 0 | FAULT = 4));
  drain_done := (sequencer[t] = SEQ_IDLE | sequencer[t] = SEQ_STOPPED | FAULT = 3)
              & !drain_in_block(t);
  return nothing_to_pass & (drain_channel(t) != k | drain_done);
end;

function ctl_stopped(t : tile_t) : boolean;
begin
  return (sequencer[t] = SEQ_IDLE | sequencer[t] = SEQ_STOPPED)
       & !drain_in_block(t)
       & forall k : channel_t do
           closed[t][k] & (fifo_count[t][k] = 0 | (FAULT = 5 & !lands(t, k)))
         endforall;
end;

-- Closure is registered behind the last beat, so a tile sees it only once
-- that beat is in its FIFO. Once seen it stays until the next START, and a
-- beat after it is an error.
procedure settle();
begin
  for k : channel_t do
    if hold[k] & input_beat[k] = 0 & wire_count[0][k] = 0 then
      closed[0][k] := true;
    endif;
  endfor;
  for t := 1 to TILES-1 do
    for k : channel_t do
      if east_closed(t-1, k) & wire_count[t][k] = 0 then
        closed[t][k] := true;
      endif;
    endfor;
  endfor;
end;

procedure send_west_link(t : tile_t; k : channel_t; beat : beat_t);
begin
  assert !closed[t][k] "beat sent on a closed link";
  assert credits[t][k] > 0 & wire_count[t][k] < DEPTH "beat sent without a credit";
  wire[t][k][wire_count[t][k]] := beat;
  wire_count[t][k] := wire_count[t][k] + 1;
  credits[t][k] := credits[t][k] - 1;
end;

procedure enter_fifo(t : tile_t; k : channel_t; beat : beat_t);
begin
  assert fifo_count[t][k] < DEPTH "beat reached a full FIFO";
  if lands(t, k) then
    assert !landing_closed[t][k] & sequencer[t] != SEQ_STOPPED
           "beat reached a closed landing or a stopped tile";
  endif;
  fifo[t][k][fifo_count[t][k]] := beat;
  fifo_count[t][k] := fifo_count[t][k] + 1;
end;

procedure pop_fifo(t : tile_t; k : channel_t);
begin
  for i := 0 to DEPTH-2 do
    if i + 1 < fifo_count[t][k] then
      fifo[t][k][i] := fifo[t][k][i + 1];
    endif;
  endfor;
  fifo_count[t][k] := fifo_count[t][k] - 1;
  undefine fifo[t][k][fifo_count[t][k]];
  credits[t][k] := credits[t][k] + 1;
end;

procedure enter_output(k : channel_t; beat : beat_t);
begin
  assert output_count[k] < OUTPUT_DEPTH "beat reached a full output buffer";
  assert beat.index = output_beat[k] "beats of a block out of order at the output";
  assert beat.number = delivered[beat.origin] + 1 "blocks left out of order or twice";
  if beat.index = BEATS-1 then
    delivered[beat.origin] := delivered[beat.origin] + 1;
    output_beat[k] := 0;
  else
    output_beat[k] := beat.index + 1;
  endif;
  output_count[k] := output_count[k] + 1;
end;

procedure send_east(t : tile_t; k : channel_t; beat : beat_t);
begin
  if t < TILES-1 then
    send_west_link(t+1, k, beat);
  else
    enter_output(k, beat);
  endif;
end;

procedure ask_to_stop(t : tile_t);
begin
  if sequencer[t] = SEQ_RUNNING then
    sequencer[t] := SEQ_STOPPING;
  endif;
end;


-- Start

ruleset follow_0 : boolean; follow_1 : boolean; follow_2 : boolean do
  startstate "start"
  begin
    control := CTL_RUNNING;
    stop_column := 0;
    follow[0] := follow_0;
    follow[1] := follow_1 & runs(1);
    follow[2] := follow_2 & runs(2);
    for k : channel_t do
      hold[k] := false;
      sent[k] := 0;
      input_beat[k] := 0;
      output_count[k] := 0;
      output_beat[k] := 0;
    endfor;
    undefine wire;
    undefine fifo;
    for t : tile_t do
      if runs(t) then
        sequencer[t] := SEQ_RUNNING;
      else
        sequencer[t] := SEQ_IDLE;
      endif;
      compute[t] := 0;
      undefine result_number[t];
      drained[t] := 0;
      made[t] := 0;
      for b : buffer_t do
        input_valid[t][b] := false;
        result_valid[t][b] := false;
      endfor;
      for k : channel_t do
        credits[t][k] := DEPTH;
        wire_count[t][k] := 0;
        fifo_count[t][k] := 0;
        closed[t][k] := false;
        landed[t][k] := 0;
        landing_closed[t][k] := false;
        pass_block[t][k] := false;
        pass_turn[t][k] := false;
      endfor;
    endfor;
    for o : origin_t do
      delivered[o] := 0;
    endfor;
    settle();
  end;
endruleset;


-- Controller

rule "stop request"
  control = CTL_RUNNING
==>
begin
  for k : channel_t do
    hold[k] := true;
  endfor;
  control := CTL_HOLDING;
  settle();
end;

rule "every tile gets ctl_stop"
  control = CTL_HOLDING & FAULT != 1
==>
begin
  for t : tile_t do
    ask_to_stop(t);
  endfor;
  stop_column := TILES;
  control := CTL_STOPPING;
  settle();
end;

rule "column 0 gets ctl_stop"
  control = CTL_HOLDING & FAULT = 1
==>
begin
  ask_to_stop(0);
  stop_column := 1;
  control := CTL_STOPPING;
  settle();
end;

rule "next column gets ctl_stop"
  control = CTL_STOPPING & stop_column > 0 & stop_column < TILES
  & ctl_stopped(stop_column - 1)
==>
begin
  ask_to_stop(stop_column);
  stop_column := stop_column + 1;
  settle();
end;

rule "stop completes"
  control = CTL_STOPPING & stop_column = TILES
  & forall t : tile_t do ctl_stopped(t) endforall
  & forall k : channel_t do output_count[k] = 0 | FAULT = 6 endforall
==>
begin
  for o : origin_t do
    assert delivered[o] = produced(o) "a block was still in the row when the stop completed";
  endfor;
  for t : tile_t do
    for b : buffer_t do
      assert !input_valid[t][b] & !result_valid[t][b]
             "a block was still in a tile when the stop completed";
    endfor;
  endfor;
  for k : channel_t do
    assert output_count[k] = 0 "a beat waited in an output buffer when the stop completed";
  endfor;
  control := CTL_STOPPED;
end;

-- The run ends with the stop. Restarts are left to the single-tile model.
rule "stay stopped"
  control = CTL_STOPPED
==>
begin
end;


-- Input and output buffers

ruleset k : channel_t do
  rule "input buffer sends a beat"
    !(hold[k] & input_beat[k] = 0)
    & (input_beat[k] > 0 | sent[k] < supply(k))
    & credits[0][k] > 0
  ==>
  var beat : beat_t;
  begin
    if input_beat[k] = 0 then
      sent[k] := sent[k] + 1;
    endif;
    beat.origin := k;
    beat.number := sent[k];
    beat.index := input_beat[k];
    if input_beat[k] = BEATS-1 then
      input_beat[k] := 0;
    else
      input_beat[k] := input_beat[k] + 1;
    endif;
    send_west_link(0, k, beat);
    settle();
  end;

  rule "beat leaves on sout"
    output_count[k] > 0
  ==>
  begin
    output_count[k] := output_count[k] - 1;
  end;
endruleset;


-- Links

ruleset t : tile_t; k : channel_t do
  rule "beat reaches a FIFO"
    wire_count[t][k] > 0
  ==>
  begin
    enter_fifo(t, k, wire[t][k][0]);
    for i := 0 to DEPTH-2 do
      if i + 1 < wire_count[t][k] then
        wire[t][k][i] := wire[t][k][i + 1];
      endif;
    endfor;
    wire_count[t][k] := wire_count[t][k] - 1;
    undefine wire[t][k][wire_count[t][k]];
    settle();
  end;
endruleset;


-- Switch

ruleset t : tile_t; k : channel_t do
  rule "pass a beat through"
    !lands(t, k) & fifo_count[t][k] > 0 & room(t, k) & !drain_owns(t, k)
  ==>
  var beat : beat_t;
  begin
    beat := fifo[t][k][0];
    pop_fifo(t, k);
    pass_block[t][k] := beat.index < BEATS-1;
    pass_turn[t][k] := false;
    send_east(t, k, beat);
    settle();
  end;
endruleset;


-- Stream units and sequencer

ruleset t : tile_t; k : channel_t do
  rule "land a beat"
    active(t) & lands(t, k) & !landing_closed[t][k] & landed[t][k] < BEATS
    & fifo_count[t][k] > 0
    & (!follow[t] | !result_valid[t][transfer(t)] | landed[t][k] < drained[t])
  ==>
  var beat : beat_t;
  begin
    beat := fifo[t][k][0];
    assert beat.origin = source(t, k) "beat reached the wrong landing";
    assert beat.index = landed[t][k] "beats of a block out of order";
    assert beat.number = delivered[beat.origin] + 1 "blocks landed out of order or twice";
    landed[t][k] := landed[t][k] + 1;
    if landed[t][k] = BEATS then
      delivered[beat.origin] := delivered[beat.origin] + 1;
    endif;
    pop_fifo(t, k);
    settle();
  end;

  rule "finish an empty landing"
    sequencer[t] = SEQ_STOPPING & lands(t, k) & !landing_closed[t][k]
    & landed[t][k] = 0 & fifo_count[t][k] = 0
    & (closed[t][k] | FAULT = 2)
  ==>
  begin
    landing_closed[t][k] := true;
    settle();
  end;
endruleset;

ruleset t : tile_t do
  rule "drain a beat"
    drain_request(t) & drain_owns(t, drain_channel(t)) & room(t, drain_channel(t))
  ==>
  var beat : beat_t;
      k : channel_t;
  begin
    k := drain_channel(t);
    beat.origin := 2 + t;
    beat.number := result_number[t][transfer(t)];
    beat.index := drained[t];
    drained[t] := drained[t] + 1;
    if drained[t] = BEATS then
      pass_turn[t][k] := !lands(t, k) & fifo_count[t][k] > 0;
    endif;
    send_east(t, k, beat);
    settle();
  end;

  -- The program is taken to run within its pass, so it completes at the swap.
  rule "swap"
    active(t)
    & forall k : channel_t do
        !lands(t, k) | landed[t][k] = BEATS | landing_closed[t][k]
      endforall
    & (!result_valid[t][transfer(t)] | drained[t] = BEATS)
  ==>
  var program_ran : boolean;
      landed_any : boolean;
      old_transfer : buffer_t;
  begin
    program_ran := input_valid[t][compute[t]];
    landed_any := exists k : channel_t do lands(t, k) & landed[t][k] = BEATS endexists;

    if lands(t, 0) & lands(t, 1) then
      for k : channel_t do
        if landed[t][k] = BEATS then
          assert delivered[source(t, k)] > delivered[source(t, 1 - k)]
               | (landed[t][1 - k] = BEATS
                  & delivered[source(t, k)] = delivered[source(t, 1 - k)])
               "blocks of the two landing channels were not computed together";
        endif;
      endfor;
    endif;

    old_transfer := transfer(t);
    if program_ran then
      made[t] := made[t] + 1;
      result_valid[t][compute[t]] := true;
      result_number[t][compute[t]] := made[t];
    else
      result_valid[t][compute[t]] := false;
      undefine result_number[t][compute[t]];
    endif;
    input_valid[t][compute[t]] := false;
    input_valid[t][old_transfer] := landed_any;
    result_valid[t][old_transfer] := false;
    undefine result_number[t][old_transfer];
    compute[t] := old_transfer;

    for k : channel_t do
      landed[t][k] := 0;
      landing_closed[t][k] := false;
    endfor;
    drained[t] := 0;

    if sequencer[t] = SEQ_STOPPING & !landed_any & !program_ran then
      sequencer[t] := SEQ_STOPPED;
    endif;
    settle();
  end;
endruleset;


-- Properties

invariant "credits conserved"
  forall t : tile_t do
    forall k : channel_t do
      credits[t][k] + wire_count[t][k] + fifo_count[t][k] = DEPTH
    endforall
  endforall;

liveness "every stop completes"
  control = CTL_STOPPED;

-- Cases that a run must reach. Row 2 has no tile that lands both channels,
-- and only row 2 has a drain that shares its channel with pass-through.

cover "an empty landing beside a landed block"
  ROW = 2
  | exists t : tile_t do
      lands(t, 0) & lands(t, 1)
      & exists k : channel_t do
          landed[t][k] = BEATS & landing_closed[t][1 - k]
        endexists
    endexists;

cover "a pass-through beat waits for room during the stop"
  control != CTL_RUNNING
  & exists t : tile_t do
      exists k : channel_t do
        !lands(t, k) & fifo_count[t][k] > 0 & !room(t, k)
      endexists
    endexists;

cover "ctl_stop can come in the middle of a landing"
  control = CTL_HOLDING
  & exists t : tile_t do
      exists k : channel_t do landed[t][k] > 0 & landed[t][k] < BEATS endexists
    endexists;

cover "a pass-through block takes its turn after a drain block"
  ROW != 2
  | exists t : tile_t do exists k : channel_t do pass_turn[t][k] endexists endexists;

cover "the stop completes after unequal numbers of blocks"
  control = CTL_STOPPED & sent[0] != sent[1];
