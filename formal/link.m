-- Stream link, landing, drain and swap of one tile at message level

const
  DEPTH : 2;
  LANDINGS : 2;
  BLOCKS : 3;
  RESETS : 1;
  WRITEBACK_SLOTS : 4;
  CREDIT_MAX : 15;

  -- broken rules (1 to 6, 10) and a literal reading of the specification (7)
  --   1  landing ignores write-backs in flight
  --   2  landing ignores results still to be drained
  --   3  drain starts with write-backs in flight
  --   4  senders leave reset holding a full set of credits
  --   5  receivers pulse credits before the sender leaves reset
  --   6  the tile reports stopped while its sequencer is still stopping
  --   7  drain protects its vectors in passes where it is skipped
  --  10  a stopping landing finishes on an empty FIFO without closure
  FAULT : 0;

type
  vector_t : scalarset(2);
  buffer_t : 0..1;
  block_t : 1..BLOCKS;
  slot_t : 0..1;
  length_t : 0..2;
  depth_t : 0..DEPTH;
  credit_t : 0..CREDIT_MAX;

  beat_t : record
    block : block_t;
    index : slot_t;
    last : boolean;
  end;

  cell_t : record
    result : boolean;
    block : block_t;
  end;

  writeback_t : record
    buffer : buffer_t;
    vector : vector_t;
    block : block_t;
  end;

  receiver_t : enum { RX_RESET, RX_WAIT, RX_PULSING, RX_READY };
  sequencer_t : enum { SEQ_IDLE, SEQ_RUNNING, SEQ_STOPPING, SEQ_STOPPED };
  control_t : enum { CTL_IDLE, CTL_RUNNING, CTL_STOPPING, CTL_STOPPED };
  progress_t : enum { BLOCK_NEW, BLOCK_SENT, BLOCK_LANDED, BLOCK_COMPUTED, BLOCK_DELIVERED, BLOCK_LOST };

var
  -- resets and controller
  source_in_reset : boolean;
  tile_in_reset : boolean;
  sink_in_reset : boolean;
  resets_left : 0..RESETS;
  control : control_t;

  -- descriptors
  land_list : array [slot_t] of vector_t;
  write_count : length_t;
  write_list : array [slot_t] of vector_t;
  drain_count : length_t;
  drain_list : array [slot_t] of vector_t;

  -- source
  source_credits : credit_t;
  source_hold : boolean;
  source_block : 0..BLOCKS;
  source_beat : length_t;

  -- west link, pins and input register
  west_wire : array [0..DEPTH-1] of beat_t;
  west_wire_count : depth_t;
  west_pulses : credit_t;

  -- west receiver
  receiver : receiver_t;
  receiver_pulses : depth_t;
  fifo : array [0..DEPTH-1] of beat_t;
  fifo_count : depth_t;

  -- sequencer and store
  sequencer : sequencer_t;
  compute : buffer_t;
  input_valid : array [buffer_t] of boolean;
  result_valid : array [buffer_t] of boolean;
  input_block : array [buffer_t] of block_t;
  result_block : array [buffer_t] of block_t;
  landed : length_t;
  landing_closed : boolean;
  issued : length_t;
  drained : length_t;
  store : array [buffer_t] of array [vector_t] of cell_t;
  writebacks : array [0..WRITEBACK_SLOTS-1] of writeback_t;
  writeback_count : 0..WRITEBACK_SLOTS;

  -- east link and sink
  east_credits : credit_t;
  east_wire : array [0..DEPTH-1] of beat_t;
  east_wire_count : depth_t;
  east_pulses : credit_t;
  sink : receiver_t;
  sink_pulses : depth_t;
  sink_fifo_count : depth_t;
  sink_block : 0..BLOCKS;
  sink_beat : length_t;

  -- scoreboard
  progress : array [block_t] of progress_t;


-- Helpers

function transfer() : buffer_t;
begin
  return 1 - compute;
end;

function writeback_pending(b : buffer_t; v : vector_t) : boolean;
begin
  for i := 0 to WRITEBACK_SLOTS-1 do
    if i < writeback_count then
      if writebacks[i].buffer = b & writebacks[i].vector = v then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function writeback_against(b : buffer_t) : boolean;
begin
  for i := 0 to WRITEBACK_SLOTS-1 do
    if i < writeback_count then
      if writebacks[i].buffer = b then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- The drain protects a vector only in a pass in which it runs.
function undrained(v : vector_t) : boolean;
begin
  if !result_valid[transfer()] & FAULT != 7 then
    return false;
  endif;
  for i := 0 to 1 do
    if i < drain_count & i >= drained then
      if drain_list[i] = v then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function program_runs() : boolean;
begin
  return input_valid[compute];
end;

-- The source closes its link once it holds at a block boundary. The
-- closure follows the last beat, so the tile sees it only after that beat.
function west_closed() : boolean;
begin
  return source_hold & source_beat = 0 & west_wire_count = 0;
end;

function ctl_stopped() : boolean;
begin
  return (sequencer = SEQ_IDLE | sequencer = SEQ_STOPPED
          | (FAULT = 6 & sequencer = SEQ_STOPPING))
       & writeback_count = 0
       & (drained = 0 | drained = drain_count)
       & west_closed() & fifo_count = 0;
end;

function blocks_in_tile() : boolean;
begin
  return exists b : block_t do
    progress[b] = BLOCK_SENT | progress[b] = BLOCK_LANDED | progress[b] = BLOCK_COMPUTED
  endexists;
end;

procedure clear_pass();
begin
  landed := 0;
  landing_closed := false;
  issued := 0;
  drained := 0;
end;

procedure pop_fifo();
begin
  for i := 0 to DEPTH-2 do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    endif;
  endfor;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];
end;

procedure pop_writeback();
begin
  for i := 0 to WRITEBACK_SLOTS-2 do
    if i + 1 < writeback_count then
      writebacks[i] := writebacks[i + 1];
    endif;
  endfor;
  writeback_count := writeback_count - 1;
  undefine writebacks[writeback_count];
end;

procedure start();
begin
  sequencer := SEQ_RUNNING;
  compute := 0;
  for b : buffer_t do
    input_valid[b] := false;
    result_valid[b] := false;
  endfor;
  undefine input_block;
  undefine result_block;
  clear_pass();
  source_hold := false;
  control := CTL_RUNNING;
end;

-- Reset drops write-backs in flight. The first landing after a reset comes
-- at least 17 cycles later, so one that finished instead would be as safe.
procedure enter_reset();
begin
  source_in_reset := true;
  tile_in_reset := true;
  sink_in_reset := true;
  control := CTL_IDLE;
  undefine land_list;
  undefine write_list;
  undefine drain_list;
  write_count := 0;
  drain_count := 0;

  source_credits := 0;
  source_hold := true;
  source_beat := 0;
  undefine west_wire;
  west_wire_count := 0;
  west_pulses := 0;

  receiver := RX_RESET;
  receiver_pulses := 0;
  undefine fifo;
  fifo_count := 0;

  sequencer := SEQ_IDLE;
  compute := 0;
  for b : buffer_t do
    input_valid[b] := false;
    result_valid[b] := false;
  endfor;
  undefine input_block;
  undefine result_block;
  clear_pass();
  undefine writebacks;
  writeback_count := 0;

  east_credits := 0;
  undefine east_wire;
  east_wire_count := 0;
  east_pulses := 0;
  sink := RX_RESET;
  sink_pulses := 0;
  sink_fifo_count := 0;
  sink_beat := 0;

  for b : block_t do
    if progress[b] = BLOCK_SENT | progress[b] = BLOCK_LANDED | progress[b] = BLOCK_COMPUTED then
      progress[b] := BLOCK_LOST;
    endif;
  endfor;
end;


startstate "power-up reset"
begin
  undefine store;
  for b : block_t do
    progress[b] := BLOCK_NEW;
  endfor;
  source_block := 0;
  sink_block := 0;
  resets_left := RESETS;
  enter_reset();
end;


-- Reset, entered together and left in any order

rule "reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  enter_reset();
end;

rule "source leaves reset"
  source_in_reset
==>
begin
  source_in_reset := false;
  if FAULT = 4 then
    source_credits := DEPTH;
  else
    source_credits := 0;
  endif;
end;

rule "tile leaves reset"
  tile_in_reset
==>
begin
  tile_in_reset := false;
  receiver := RX_WAIT;
  if FAULT = 4 then
    east_credits := DEPTH;
  else
    east_credits := 0;
  endif;
end;

rule "sink leaves reset"
  sink_in_reset
==>
begin
  sink_in_reset := false;
  sink := RX_WAIT;
end;

-- The receiver's wait (16 cycles) covers the allowed skew, so its pulses
-- start only once the sender is out of reset.
rule "west receiver ends its wait"
  receiver = RX_WAIT & (!source_in_reset | FAULT = 5)
==>
begin
  receiver := RX_PULSING;
  receiver_pulses := DEPTH;
end;

rule "sink ends its wait"
  sink = RX_WAIT & (!tile_in_reset | FAULT = 5)
==>
begin
  sink := RX_PULSING;
  sink_pulses := DEPTH;
end;

rule "west receiver initial pulse"
  receiver = RX_PULSING
==>
begin
  west_pulses := west_pulses + 1;
  receiver_pulses := receiver_pulses - 1;
  if receiver_pulses = 0 then
    receiver := RX_READY;
  endif;
end;

rule "sink initial pulse"
  sink = RX_PULSING
==>
begin
  east_pulses := east_pulses + 1;
  sink_pulses := sink_pulses - 1;
  if sink_pulses = 0 then
    sink := RX_READY;
  endif;
end;


-- Controller

-- Descriptors are written at the first start after a reset. A restart keeps
-- them, and its check that no beat is left on the west side stands for a
-- reprogramming.
ruleset first_land : vector_t; second_land : vector_t;
        writes : 1..2; first_write : vector_t; second_write : vector_t;
        drains : 1..2; first_drain : vector_t; second_drain : vector_t do
  rule "first start"
    control = CTL_IDLE & !tile_in_reset
    & first_land != second_land
    & (drains = 1 | first_drain != second_drain)
    & (first_drain = first_write | (writes = 2 & first_drain = second_write))
    & (drains = 1 | second_drain = first_write | (writes = 2 & second_drain = second_write))
  ==>
  begin
    land_list[0] := first_land;
    land_list[1] := second_land;
    write_count := writes;
    write_list[0] := first_write;
    write_list[1] := second_write;
    if writes = 1 then
      undefine write_list[1];
    endif;
    drain_count := drains;
    drain_list[0] := first_drain;
    drain_list[1] := second_drain;
    if drains = 1 then
      undefine drain_list[1];
    endif;
    start();
  end;
endruleset;

rule "restart"
  control = CTL_STOPPED
==>
begin
  assert !blocks_in_tile() "restart drops landed data";
  assert fifo_count = 0 & west_wire_count = 0 & source_beat = 0
         "beats sent under the old descriptors are left";
  start();
end;

-- The source is the input buffer. The 16 cycles between its hold and ctl_stop
-- can be too short for it to finish a block that waits for credits, so here
-- both come in one step and the source may still owe beats of that block.
rule "stop request"
  control = CTL_RUNNING
==>
begin
  if sequencer = SEQ_RUNNING then
    sequencer := SEQ_STOPPING;
  endif;
  source_hold := true;
  control := CTL_STOPPING;
end;

-- Beats still on the east link keep the stop open, as beats in an output
-- buffer do.
rule "tile stopped"
  control = CTL_STOPPING & ctl_stopped() & east_wire_count = 0
==>
begin
  assert !blocks_in_tile() "stopped tile still holds a landed block";
  control := CTL_STOPPED;
end;


-- Source

rule "source sends a beat"
  !source_in_reset & source_credits > 0
  & (source_beat > 0 | (!source_hold & source_block < BLOCKS))
==>
var beat : beat_t;
begin
  if source_beat = 0 then
    source_block := source_block + 1;
    progress[source_block] := BLOCK_SENT;
  endif;
  beat.block := source_block;
  beat.index := source_beat;
  beat.last := source_beat + 1 = LANDINGS;
  assert west_wire_count < DEPTH "more beats in flight than FIFO entries";
  west_wire[west_wire_count] := beat;
  west_wire_count := west_wire_count + 1;
  source_credits := source_credits - 1;
  if beat.last then
    source_beat := 0;
  else
    source_beat := source_beat + 1;
  endif;
end;

rule "beat reaches the west FIFO"
  west_wire_count > 0
==>
begin
  assert receiver != RX_RESET "beat reached a receiver in reset";
  assert fifo_count < DEPTH "beat reached a full FIFO";
  assert !landing_closed & sequencer != SEQ_STOPPED "beat reached a closed landing";
  fifo[fifo_count] := west_wire[0];
  fifo_count := fifo_count + 1;
  for i := 0 to DEPTH-2 do
    if i + 1 < west_wire_count then
      west_wire[i] := west_wire[i + 1];
    endif;
  endfor;
  west_wire_count := west_wire_count - 1;
  undefine west_wire[west_wire_count];
end;

rule "credit reaches the source"
  west_pulses > 0
==>
begin
  assert !source_in_reset "credit pulse reached a source in reset";
  assert source_credits < DEPTH "source holds more credits than FIFO entries";
  west_pulses := west_pulses - 1;
  source_credits := source_credits + 1;
end;


-- Sequencer

rule "land a beat"
  (sequencer = SEQ_RUNNING | sequencer = SEQ_STOPPING)
  & !landing_closed & landed < LANDINGS & fifo_count > 0
  & (FAULT = 1 | !writeback_pending(transfer(), land_list[landed]))
  & (FAULT = 2 | !undrained(land_list[landed]))
==>
var beat : beat_t;
begin
  beat := fifo[0];
  if landed = 0 then
    assert progress[beat.block] = BLOCK_SENT "landing starts on a block that is not new";
    input_block[transfer()] := beat.block;
  else
    assert beat.block = input_block[transfer()] "blocks interleaved on one landing";
  endif;
  assert beat.index = landed "beats of a block out of order";
  assert beat.last = (landed + 1 = LANDINGS) "last disagrees with the landing count";

  store[transfer()][land_list[landed]].result := false;
  store[transfer()][land_list[landed]].block := beat.block;
  landed := landed + 1;
  if landed = LANDINGS then
    progress[beat.block] := BLOCK_LANDED;
  endif;

  pop_fifo();
  west_pulses := west_pulses + 1;
end;

rule "close an idle landing"
  sequencer = SEQ_STOPPING & !landing_closed & landed = 0 & fifo_count = 0
  & (FAULT = 10 | west_closed())
==>
begin
  landing_closed := true;
end;

-- A block that reaches a stopped tile starts a stopping pass without a swap.
-- A stopped tile has seen its west link closed, so no such block comes, and
-- the check at the west FIFO fails before this rule can fire.
rule "relaunch"
  sequencer = SEQ_STOPPED & fifo_count > 0
==>
begin
  sequencer := SEQ_STOPPING;
  clear_pass();
end;

rule "issue"
  (sequencer = SEQ_RUNNING | sequencer = SEQ_STOPPING)
  & program_runs() & issued < write_count
==>
var wb : writeback_t;
begin
  if issued = 0 then
    assert progress[input_block[compute]] = BLOCK_LANDED "block computed twice";
    for i := 0 to 1 do
      if i < LANDINGS then
        assert !isundefined(store[compute][land_list[i]].block)
             & !store[compute][land_list[i]].result
             & store[compute][land_list[i]].block = input_block[compute]
             "program read an input that is not its block";
      endif;
    endfor;
    progress[input_block[compute]] := BLOCK_COMPUTED;
  endif;

  assert writeback_count < WRITEBACK_SLOTS "write-back queue overflow";
  wb.buffer := compute;
  wb.vector := write_list[issued];
  wb.block := input_block[compute];
  writebacks[writeback_count] := wb;
  writeback_count := writeback_count + 1;
  issued := issued + 1;
end;

rule "write-back lands"
  writeback_count > 0
==>
var wb : writeback_t;
begin
  wb := writebacks[0];
  if !isundefined(store[wb.buffer][wb.vector].block) then
    assert store[wb.buffer][wb.vector].block <= wb.block "stale write-back over newer landed data";
  endif;
  store[wb.buffer][wb.vector].result := true;
  store[wb.buffer][wb.vector].block := wb.block;
  pop_writeback();
end;

rule "drain a beat"
  (sequencer = SEQ_RUNNING | sequencer = SEQ_STOPPING)
  & result_valid[transfer()] & drained < drain_count & east_credits > 0
  & (drained > 0 | FAULT = 3 | !writeback_against(transfer()))
==>
var beat : beat_t;
begin
  assert !isundefined(store[transfer()][drain_list[drained]].block)
       & store[transfer()][drain_list[drained]].result
       & store[transfer()][drain_list[drained]].block = result_block[transfer()]
       "drain read a vector that is not its block's result";
  beat.block := result_block[transfer()];
  beat.index := drained;
  beat.last := drained + 1 = drain_count;
  assert east_wire_count < DEPTH "more beats in flight than sink FIFO entries";
  east_wire[east_wire_count] := beat;
  east_wire_count := east_wire_count + 1;
  east_credits := east_credits - 1;
  drained := drained + 1;
end;

rule "swap"
  (sequencer = SEQ_RUNNING | sequencer = SEQ_STOPPING)
  & (!program_runs() | issued = write_count)
  & (landed = LANDINGS | landing_closed)
  & (!result_valid[transfer()] | drained = drain_count)
==>
var old_transfer : buffer_t;
begin
  old_transfer := transfer();

  result_valid[compute] := program_runs();
  if program_runs() then
    result_block[compute] := input_block[compute];
  else
    undefine result_block[compute];
  endif;
  input_valid[compute] := false;
  undefine input_block[compute];

  input_valid[old_transfer] := landed > 0;
  if landed = 0 then
    undefine input_block[old_transfer];
  endif;
  result_valid[old_transfer] := false;
  undefine result_block[old_transfer];

  compute := old_transfer;
  clear_pass();

  if sequencer = SEQ_STOPPING
   & !input_valid[0] & !input_valid[1] & !result_valid[0] & !result_valid[1] then
    sequencer := SEQ_STOPPED;
  endif;
end;


-- East link and sink

rule "beat reaches the sink"
  east_wire_count > 0
==>
var beat : beat_t;
begin
  beat := east_wire[0];
  assert sink != RX_RESET "beat reached a sink in reset";
  assert sink_fifo_count < DEPTH "beat reached a full sink FIFO";

  if sink_beat = 0 then
    assert beat.index = 0 "block starts with a later beat";
    assert beat.block > sink_block "block left out of order or twice";
    for b : block_t do
      if b > sink_block & b < beat.block then
        assert progress[b] = BLOCK_LOST "a block was skipped without a reset";
      endif;
    endfor;
    assert progress[beat.block] = BLOCK_COMPUTED "sink got a block that was not computed";
    sink_block := beat.block;
  else
    assert beat.block = sink_block & beat.index = sink_beat "sink got the beats of a block out of order";
  endif;

  if beat.last then
    progress[beat.block] := BLOCK_DELIVERED;
    sink_beat := 0;
  else
    sink_beat := sink_beat + 1;
  endif;

  sink_fifo_count := sink_fifo_count + 1;
  for i := 0 to DEPTH-2 do
    if i + 1 < east_wire_count then
      east_wire[i] := east_wire[i + 1];
    endif;
  endfor;
  east_wire_count := east_wire_count - 1;
  undefine east_wire[east_wire_count];
end;

rule "sink frees an entry"
  sink_fifo_count > 0
==>
begin
  sink_fifo_count := sink_fifo_count - 1;
  east_pulses := east_pulses + 1;
end;

rule "credit reaches the tile"
  east_pulses > 0
==>
begin
  assert !tile_in_reset "credit pulse reached a tile in reset";
  assert east_credits < DEPTH "tile holds more credits than sink FIFO entries";
  east_pulses := east_pulses - 1;
  east_credits := east_credits + 1;
end;


-- Properties

invariant "west credits conserved"
  (source_in_reset | (receiver != RX_PULSING & receiver != RX_READY))
  | source_credits + west_wire_count + fifo_count + west_pulses + receiver_pulses = DEPTH;

invariant "east credits conserved"
  (tile_in_reset | (sink != RX_PULSING & sink != RX_READY))
  | east_credits + east_wire_count + sink_fifo_count + east_pulses + sink_pulses = DEPTH;

invariant "a write-back in flight owns its vector"
  forall i : 0..WRITEBACK_SLOTS-1 do
    i >= writeback_count
    | isundefined(store[writebacks[i].buffer][writebacks[i].vector].block)
    | store[writebacks[i].buffer][writebacks[i].vector].block <= writebacks[i].block
  endforall;

invariant "a result still to be drained is kept"
  !(sequencer = SEQ_RUNNING | sequencer = SEQ_STOPPING)
  | !result_valid[transfer()]
  | forall i : slot_t do
      i >= drain_count | i < drained
      | writeback_pending(transfer(), drain_list[i])
      | (!isundefined(store[transfer()][drain_list[i]].block)
         & store[transfer()][drain_list[i]].result
         & store[transfer()][drain_list[i]].block = result_block[transfer()])
    endforall;

liveness "every stop completes"
  control != CTL_STOPPING;

liveness "every block is delivered or lost to a reset"
  source_block = BLOCKS
  & forall b : block_t do
      progress[b] = BLOCK_DELIVERED | progress[b] = BLOCK_LOST
    endforall;
