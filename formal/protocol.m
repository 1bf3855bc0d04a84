-- Kamnik-DMA command protocol at the level of messages

const
  PARTS: 2;
  GROUPS: 2;
  BUFFERS: 2;
  ROWS: 2;
  COLUMNS: 2;
  UNITS: 3;
  JOBS: 4;
  GROUP_DEPTH: 2;
  RESERVE_DEPTH: 2;

  -- workload and environment: read descriptors the host may write ahead of
  -- their results, result parts a SIMD unit holds, BUFFER_SPLIT of every
  -- buffer, and whether the host stops at a fall of host_mode_ack that it did
  -- not ask for (ACK_LOSS 1) or takes it as an error (0); with APART 1 reads
  -- go to even and results to odd bank groups, so no buffer serves both;
  -- with ROW_RULE 0 the third and later reads ahead of a result descriptor
  -- may read the row that it writes
  LEAD: 2;
  APART: 0;
  ROW_RULE: 1;
  SIMD_UNITS: 1;
  SPLIT: 1;
  ENABLE_WRITES: 0;
  RESETS: 0;
  HOST_MODE: 0;
  ACK_LOSS: 0;

  -- 1 in the runs that must reach a promotion
  SHOW_PROMOTION: 0;

  -- seeded faults for the self-test, 0 in every real run: 1 reservations out
  -- of order, 2 a result slot is freed at its first WR, 3 a read may pass an
  -- earlier result row of its group, 4 a result row is promoted past a read
  -- of its own row, 5 a result row is promoted before it is complete
  FAULT: 0;

type
  part_t: scalarset(PARTS);
  group_t: 0..GROUPS-1;
  buffer_t: 0..BUFFERS-1;
  slot_t: 0..1;
  row_t: scalarset(ROWS);
  column_t: 0..COLUMNS-1;
  column_count_t: 0..COLUMNS;
  unit_t: 0..UNITS;
  job_t: 0..JOBS-1;
  count_t: 0..JOBS;
  lead_t: 0..LEAD-1;
  -- number of the result job that wrote a row, JOBS for a row never written
  token_t: 0..JOBS;
  dir_t: enum { READ, RESULT };
  phase_t: enum { UNUSED, QUEUED, WAITING, RESERVED, FINISHED, LOST };
  slot_state_t: enum { FREE, PARTS_HOLD, DRAIN_HOLD };
  bank_view_t: enum { CLOSED, OPEN, MAYBE_OPEN };
  mode_t: enum { RECOVER, RUN, HOST_WAIT, HOST_ACK, HOST };
  host_t: enum { H_IDLE, H_ASK, H_OWN, H_LEAVE };

  job_r: record
    phase: phase_t;
    dir: dir_t;
    grp: group_t;
    row: row_t;
    discard: boolean;
    slot: slot_t;
    freed: boolean;
    in_group: boolean;
    opened: boolean;
    columns: column_count_t;
    expect: array [column_t] of token_t;
  end;

  slot_r: record
    state: slot_state_t;
    job: job_t;
    seen: array [part_t] of boolean;
  end;

  buffer_slot_r: record
    holder: job_t;
    content: array [column_t] of token_t;
  end;

  part_r: record
    slot: array [buffer_t] of array [slot_t] of buffer_slot_r;
    head: array [dir_t] of count_t;
    units: array [dir_t] of unit_t;
    backlog: 0..SIMD_UNITS;
    last: array [dir_t] of token_t;
  end;

  dram_bank_r: record
    open: boolean;
    row: row_t;
  end;

  place_r: record
    grp: group_t;
    row: row_t;
  end;

var
  job: array [job_t] of job_r;
  written: count_t;
  reads: count_t;
  results: count_t;
  -- bank and row of each read whose result descriptor is not written yet,
  -- by its place ahead of that descriptor, kept from the third place on
  ahead: array [lead_t] of place_r;

  enable: array [group_t] of boolean;
  split: boolean;

  slots: array [buffer_t] of array [slot_t] of slot_r;
  promoted: array [group_t] of count_t;
  messages: array [dir_t] of array [job_t] of job_t;
  message_count: array [dir_t] of count_t;
  part: array [part_t] of part_r;

  bank: array [group_t] of bank_view_t;
  mode: mode_t;
  host_req: boolean;
  host_ack: boolean;
  host: host_t;
  resets: 0..RESETS;

  dram: array [group_t] of dram_bank_r;
  cells: array [group_t] of array [row_t] of array [column_t] of token_t;
  latest: array [group_t] of array [row_t] of array [column_t] of token_t;


-- Queries

function buffer_of(g: group_t): buffer_t;
begin
  return g % BUFFERS;
end;

function split_wanted(): boolean;
begin
  return SPLIT = 1;
end;

function descriptor_head(): count_t;
begin
  for j: job_t do
    if job[j].phase = QUEUED then
      return j;
    end;
  end;
  return JOBS;
end;

function reserve_head(d: dir_t): count_t;
begin
  for j: job_t do
    if job[j].phase = WAITING & job[j].dir = d then
      return j;
    end;
  end;
  return JOBS;
end;

function reserve_count(d: dir_t): count_t;
var n: count_t;
begin
  n := 0;
  for j: job_t do
    if job[j].phase = WAITING & job[j].dir = d then
      n := n + 1;
    end;
  end;
  return n;
end;

function group_count(g: group_t): count_t;
var n: count_t;
begin
  n := 0;
  for j: job_t do
    if (job[j].phase = WAITING | job[j].phase = RESERVED) & job[j].in_group & job[j].grp = g then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_queue(j: job_t; g: group_t): boolean;
begin
  return (job[j].phase = WAITING | job[j].phase = RESERVED) & job[j].in_group & job[j].grp = g;
end;

-- A promoted result row stays the head until its PRE.
function group_head(g: group_t): count_t;
begin
  if promoted[g] < JOBS then
    return promoted[g];
  end;
  for j: job_t do
    if in_queue(j, g) then
      return j;
    end;
  end;
  return JOBS;
end;

-- With FAULT 3 a read may run ahead of earlier result jobs of its group that
-- have not opened their row.
function group_actor(g: group_t): count_t;
var h: count_t;
begin
  h := group_head(g);
  if FAULT = 3 & h < JOBS then
    for j: job_t do
      if (job[j].phase = WAITING | job[j].phase = RESERVED) & job[j].in_group & job[j].grp = g then
        if job[j].dir = READ then
          return j;
        end;
        if job[j].opened | job[j].columns > 0 then
          return h;
        end;
      end;
    end;
  end;
  return h;
end;

function has_slot(j: job_t): boolean;
begin
  return job[j].phase = RESERVED & !job[j].freed;
end;

function row_complete(j: job_t): boolean;
var b: buffer_t;
    s: slot_t;
begin
  if !has_slot(j) then
    return false;
  end;
  b := buffer_of(job[j].grp);
  s := job[j].slot;
  if slots[b][s].state != DRAIN_HOLD | slots[b][s].job != j then
    return false;
  end;
  for p: part_t do
    if !slots[b][s].seen[p] then
      return false;
    end;
  end;
  return true;
end;

-- Result job that moves to the head of group g, JOBS for none. A job's slot
-- counts from its reservation on, even after the slot is freed again.
function promotion(g: group_t): count_t;
var h: count_t;
begin
  h := group_head(g);
  if h = JOBS | !split then
    return JOBS;
  end;
  if job[h].phase != WAITING then
    return JOBS;
  end;
  for j: job_t do
    if j > h & in_queue(j, g) & job[j].phase = RESERVED then
      if job[j].dir != RESULT then
        return JOBS;
      end;
      if FAULT != 5 & !row_complete(j) then
        return JOBS;
      end;
      for i: job_t do
        if i < j & in_queue(i, g) & job[i].row = job[j].row & FAULT != 4 then
          return JOBS;
        end;
      end;
      return j;
    end;
  end;
  return JOBS;
end;

-- Result job that the stream of p fills now (k = 0) or next (k = 1)
function result_job(p: part_t; k: 0..1): count_t;
var i: count_t;
begin
  i := part[p].head[RESULT] + k;
  if i < message_count[RESULT] then
    return messages[RESULT][i];
  end;
  return JOBS;
end;

-- evt_drain_ready of partition p for buffer b; the last unit of a row stands
-- for its last WL + 1 beats, and a discarded job uses no buffer
function drain_ready(p: part_t; b: buffer_t): boolean;
var h: count_t;
    n: count_t;
begin
  h := result_job(p, 0);
  n := result_job(p, 1);
  if h < JOBS then
    if !job[h].discard & buffer_of(job[h].grp) = b then
      return part[p].units[RESULT] >= UNITS - 1;
    end;
  end;
  if n < JOBS then
    if !job[n].discard & buffer_of(job[n].grp) = b then
      return false;
    end;
  end;
  return true;
end;

function part_filled(p: part_t; j: job_t): boolean;
var b: buffer_t;
    s: slot_t;
begin
  if job[j].discard then
    return false;
  end;
  b := buffer_of(job[j].grp);
  s := job[j].slot;
  if isundefined(part[p].slot[b][s].holder) then
    return false;
  end;
  if part[p].slot[b][s].holder != j then
    return false;
  end;
  for c: column_t do
    if isundefined(part[p].slot[b][s].content[c]) then
      return false;
    end;
  end;
  return true;
end;

-- evt_fill_ready of partition p for buffer b; the last unit of a row stands
-- for its last RL + 7 beats
function fill_ready(p: part_t; b: buffer_t): boolean;
var j: job_t;
    waiting: boolean;
begin
  waiting := false;
  for i: job_t do
    if i >= part[p].head[READ] & i < message_count[READ] then
      j := messages[READ][i];
      if buffer_of(job[j].grp) = b & !job[j].discard then
        if part_filled(p, j) then
          if i = part[p].head[READ] then
            if part[p].units[READ] < UNITS - 1 then
              return false;
            end;
          elsif !waiting then
            return false;
          end;
        else
          waiting := true;
        end;
      end;
    end;
  end;
  return true;
end;

function all_fill_ready(b: buffer_t): boolean;
begin
  for p: part_t do
    if !fill_ready(p, b) then
      return false;
    end;
  end;
  return true;
end;

function all_drain_ready(b: buffer_t): boolean;
begin
  for p: part_t do
    if !drain_ready(p, b) then
      return false;
    end;
  end;
  return true;
end;

function quiet(): boolean;
begin
  for j: job_t do
    if job[j].phase = QUEUED | job[j].phase = WAITING | job[j].phase = RESERVED then
      return false;
    end;
  end;
  for p: part_t do
    if part[p].backlog > 0 then
      return false;
    end;
  end;
  return reads = results;
end;


-- Actions

procedure finish(j: job_t);
begin
  if job[j].phase = RESERVED & job[j].freed & !job[j].in_group then
    job[j].phase := FINISHED;
    undefine job[j].dir;
    undefine job[j].grp;
    undefine job[j].row;
    undefine job[j].discard;
    undefine job[j].slot;
    undefine job[j].freed;
    undefine job[j].in_group;
    undefine job[j].expect;
  end;
end;

procedure release_slot(b: buffer_t; s: slot_t);
var j: job_t;
begin
  j := slots[b][s].job;
  slots[b][s].state := FREE;
  undefine slots[b][s].job;
  undefine slots[b][s].seen;
  job[j].freed := true;
  finish(j);
end;

-- Every message from a partition to the top is checked against the slot state.
procedure slot_free_event(p: part_t; j: job_t);
var b: buffer_t;
    s: slot_t;
    all: boolean;
begin
  b := buffer_of(job[j].grp);
  s := job[j].slot;
  assert slots[b][s].state = PARTS_HOLD & slots[b][s].job = j "evt_slot_free for a slot not held for the partitions";
  assert !slots[b][s].seen[p] "second evt_slot_free from one partition";
  slots[b][s].seen[p] := true;
  all := true;
  for q: part_t do
    if !slots[b][s].seen[q] then
      all := false;
    end;
  end;
  if all then
    release_slot(b, s);
  end;
end;

procedure row_done_event(p: part_t; j: job_t);
var b: buffer_t;
    s: slot_t;
begin
  b := buffer_of(job[j].grp);
  s := job[j].slot;
  assert slots[b][s].state = DRAIN_HOLD & slots[b][s].job = j "evt_row_done for a slot not held for a drain";
  assert !slots[b][s].seen[p] "second evt_row_done from one partition";
  slots[b][s].seen[p] := true;
end;

-- A partition drops a job message from the front once every partition is past it.
procedure pop_message(d: dir_t);
var lowest: count_t;
begin
  lowest := JOBS;
  for p: part_t do
    if part[p].head[d] < lowest then
      lowest := part[p].head[d];
    end;
  end;
  if lowest > 0 then
    for i: job_t do
      if i + 1 < message_count[d] then
        messages[d][i] := messages[d][i + 1];
      end;
    end;
    message_count[d] := message_count[d] - 1;
    undefine messages[d][message_count[d]];
    for p: part_t do
      part[p].head[d] := part[p].head[d] - 1;
    end;
  end;
end;

procedure block_command();
begin
  assert host != H_OWN "block command while the host owns the DRAM";
end;

procedure precharge_all();
begin
  block_command();
  for g: group_t do
    dram[g].open := false;
    undefine dram[g].row;
    bank[g] := CLOSED;
  end;
  for j: job_t do
    if (job[j].phase = WAITING | job[j].phase = RESERVED) & job[j].in_group then
      if job[j].columns = COLUMNS then
        if promoted[job[j].grp] = j then
          promoted[job[j].grp] := JOBS;
        end;
        job[j].in_group := false;
        undefine job[j].opened;
        undefine job[j].columns;
        finish(j);
      else
        job[j].opened := false;
      end;
    end;
  end;
end;

procedure clear_part(p: part_t);
begin
  undefine part[p].slot;
  for d: dir_t do
    part[p].head[d] := 0;
    part[p].units[d] := 0;
  end;
  part[p].backlog := 0;
end;


startstate "core reset released"
begin
  undefine job;
  for j: job_t do
    job[j].phase := UNUSED;
  end;
  written := 0;
  reads := 0;
  results := 0;
  undefine ahead;
  for g: group_t do
    enable[g] := true;
    promoted[g] := JOBS;
  end;
  split := split_wanted();
  for b: buffer_t do
    for s: slot_t do
      slots[b][s].state := FREE;
      undefine slots[b][s].job;
      undefine slots[b][s].seen;
    end;
  end;
  undefine messages;
  for d: dir_t do
    message_count[d] := 0;
  end;
  for p: part_t do
    clear_part(p);
    for d: dir_t do
      part[p].last[d] := JOBS;
    end;
  end;
  for g: group_t do
    bank[g] := MAYBE_OPEN;
    dram[g].open := false;
    undefine dram[g].row;
    for r: row_t do
      for c: column_t do
        cells[g][r][c] := JOBS;
        latest[g][r][c] := JOBS;
      end;
    end;
  end;
  mode := RECOVER;
  host_req := false;
  host_ack := false;
  host := H_IDLE;
  resets := 0;
end;


-- Host: descriptors and configuration packets

-- Whether a read from the third place on ahead of the next result
-- descriptor reads row r of group g
function read_ahead(g: group_t; r: row_t): boolean;
begin
  for i: lead_t do
    if i >= 2 & i < reads - results then
      if ahead[i].grp = g & ahead[i].row = r then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Whether the next result descriptor still has a row to write once a read of
-- row r of group g joins the reads ahead of it
function result_row_left(g: group_t; r: row_t): boolean;
begin
  return exists h: group_t do exists q: row_t do
    !read_ahead(h, q) & !(h = g & q = r)
  endexists endexists;
end;

-- Results never run ahead of reads, reads run at most LEAD rows ahead, and
-- every run can still end with as many results as reads. A result descriptor
-- writes no row that the third or a later read ahead of it reads (with APART
-- no bank group carries both directions, so the rule has nothing to keep).
ruleset g: group_t; r: row_t do
  rule "host writes read descriptor"
    written < JOBS & split = split_wanted() & reads - results < LEAD & written + 1 + (reads + 1 - results) <= JOBS
    & (APART = 0 | g % 2 = 0)
    & (ROW_RULE = 0 | APART = 1 | reads - results < 2 | result_row_left(g, r))
  ==>
  begin
    if ROW_RULE = 1 & APART = 0 & reads - results >= 2 then
      ahead[reads - results].grp := g;
      ahead[reads - results].row := r;
    end;
    job[written].phase := QUEUED;
    job[written].dir := READ;
    job[written].grp := g;
    job[written].row := r;
    written := written + 1;
    reads := reads + 1;
  end;

  rule "host writes result descriptor"
    written < JOBS & split = split_wanted() & results < reads & (APART = 0 | g % 2 = 1)
    & (ROW_RULE = 0 | APART = 1 | !read_ahead(g, r))
  ==>
  begin
    for i: lead_t do
      if i >= 2 & i + 1 < LEAD then
        if isundefined(ahead[i + 1].grp) then
          undefine ahead[i];
        else
          ahead[i] := ahead[i + 1];
        end;
      end;
    end;
    undefine ahead[LEAD - 1];
    job[written].phase := QUEUED;
    job[written].dir := RESULT;
    job[written].grp := g;
    job[written].row := r;
    written := written + 1;
    results := results + 1;
  end;
end;

ruleset g: group_t do
  rule "host writes GROUP_ENABLE bit"
    ENABLE_WRITES = 1
  ==>
  begin
    enable[g] := !enable[g];
  end;
end;

rule "host writes BUFFER_SPLIT"
  split != split_wanted()
==>
begin
  split := split_wanted();
end;


-- Dispatch and slot reservation

function dispatch_ready(): boolean;
var j: count_t;
    g: group_t;
begin
  j := descriptor_head();
  if j = JOBS then
    return false;
  end;
  g := job[j].grp;
  return reserve_count(job[j].dir) < RESERVE_DEPTH & (!enable[g] | group_count(g) < GROUP_DEPTH);
end;

rule "dispatch"
  dispatch_ready()
==>
var j: job_t;
    g: group_t;
    retired: boolean;
begin
  j := descriptor_head();
  g := job[j].grp;
  retired := !enable[g];
  job[j].phase := WAITING;
  job[j].discard := retired;
  job[j].freed := false;
  job[j].in_group := !retired;
  if !retired then
    job[j].opened := false;
    job[j].columns := 0;
    if job[j].dir = READ then
      job[j].expect := latest[g][job[j].row];
    else
      for c: column_t do
        latest[g][job[j].row][c] := j;
      end;
    end;
  end;
end;

-- Slot that job k would take now, 2 for none
function free_slot(k: job_t): 0..2;
var b: buffer_t;
    s: slot_t;
begin
  b := buffer_of(job[k].grp);
  if split then
    s := (job[k].dir = READ) ? 0 : 1;
    return (slots[b][s].state = FREE) ? s : 2;
  end;
  for t: slot_t do
    if slots[b][t].state = FREE then
      return t;
    end;
  end;
  return 2;
end;

-- With FAULT 1 any waiting job of the direction may take a slot.
ruleset d: dir_t; k: job_t do
  rule "reserve slot"
    job[k].phase = WAITING & job[k].dir = d & (FAULT = 1 | reserve_head(d) = k) & free_slot(k) < 2
  ==>
  var b: buffer_t;
      s: slot_t;
  begin
    b := buffer_of(job[k].grp);
    s := free_slot(k);
    for p: part_t do
      assert isundefined(part[p].slot[b][s].holder) "slot reserved while a partition still holds it";
    end;
    slots[b][s].state := (d = READ | job[k].discard) ? PARTS_HOLD : DRAIN_HOLD;
    slots[b][s].job := k;
    for p: part_t do
      slots[b][s].seen[p] := false;
    end;
    job[k].phase := RESERVED;
    job[k].slot := s;
    messages[d][message_count[d]] := k;
    message_count[d] := message_count[d] + 1;
  end;
end;


-- Partitions and their SIMD units

ruleset p: part_t do
  rule "operand stream sends a unit"
    part[p].head[READ] < message_count[READ] & part[p].backlog < SIMD_UNITS
  ==>
  var j: job_t;
      b: buffer_t;
      s: slot_t;
      ready: boolean;
  begin
    j := messages[READ][part[p].head[READ]];
    b := buffer_of(job[j].grp);
    s := job[j].slot;
    ready := job[j].discard;
    if !ready & !isundefined(part[p].slot[b][s].holder) then
      if part[p].slot[b][s].holder = j then
        ready := true;
        for c: column_t do
          if isundefined(part[p].slot[b][s].content[c]) then
            ready := false;
          end;
        end;
      end;
    end;
    if ready then
      if part[p].units[READ] = 0 then
        assert part[p].last[READ] = JOBS | part[p].last[READ] < j "operand rows out of descriptor order";
        part[p].last[READ] := j;
      end;
      if !job[j].discard then
        for c: column_t do
          assert part[p].slot[b][s].content[c] = job[j].expect[c] "operand row does not hold the row's latest data";
        end;
      end;
      part[p].units[READ] := part[p].units[READ] + 1;
      part[p].backlog := part[p].backlog + 1;
      if part[p].units[READ] = UNITS then
        if !job[j].discard then
          undefine part[p].slot[b][s];
        end;
        part[p].units[READ] := 0;
        part[p].head[READ] := part[p].head[READ] + 1;
        slot_free_event(p, j);
        pop_message(READ);
      end;
    end;
  end;

  rule "result stream takes a unit"
    part[p].head[RESULT] < message_count[RESULT] & part[p].backlog > 0
  ==>
  var j: job_t;
      b: buffer_t;
      s: slot_t;
  begin
    j := messages[RESULT][part[p].head[RESULT]];
    b := buffer_of(job[j].grp);
    s := job[j].slot;
    if part[p].units[RESULT] = 0 then
      assert part[p].last[RESULT] = JOBS | part[p].last[RESULT] < j "result rows out of descriptor order";
      part[p].last[RESULT] := j;
      if !job[j].discard then
        assert isundefined(part[p].slot[b][s].holder) "slot filled twice";
        part[p].slot[b][s].holder := j;
      end;
    end;
    part[p].units[RESULT] := part[p].units[RESULT] + 1;
    part[p].backlog := part[p].backlog - 1;
    if part[p].units[RESULT] = UNITS then
      part[p].units[RESULT] := 0;
      part[p].head[RESULT] := part[p].head[RESULT] + 1;
      if job[j].discard then
        slot_free_event(p, j);
      else
        for c: column_t do
          part[p].slot[b][s].content[c] := j;
        end;
        row_done_event(p, j);
      end;
      pop_message(RESULT);
    end;
  end;
end;


-- Command decision, one group at a time

function act_ready(g: group_t): boolean;
var j: count_t;
begin
  j := group_actor(g);
  if mode != RUN | j = JOBS then
    return false;
  end;
  if job[j].opened | bank[g] != CLOSED then
    return false;
  end;
  if job[j].dir = READ then
    return has_slot(j);
  end;
  return row_complete(j);
end;

function column_ready(g: group_t): boolean;
var j: count_t;
begin
  j := group_actor(g);
  if mode != RUN | j = JOBS then
    return false;
  end;
  if !job[j].opened | job[j].columns = COLUMNS then
    return false;
  end;
  if job[j].columns > 0 then
    return true;
  end;
  if job[j].dir = READ then
    return all_fill_ready(buffer_of(g));
  end;
  return all_drain_ready(buffer_of(g));
end;

function precharge_ready(g: group_t): boolean;
var j: count_t;
begin
  j := group_actor(g);
  if mode != RUN | j = JOBS then
    return false;
  end;
  return job[j].columns = COLUMNS;
end;

ruleset g: group_t do
  rule "ACT"
    act_ready(g)
  ==>
  var j: job_t;
  begin
    j := group_actor(g);
    block_command();
    for i: job_t do
      if i < j & in_queue(i, g) then
        assert job[j].dir = RESULT & job[i].dir = READ "row opened ahead of an earlier row of its group";
      end;
    end;
    assert !dram[g].open "ACT to an open bank";
    dram[g].open := true;
    dram[g].row := job[j].row;
    bank[g] := OPEN;
    job[j].opened := true;
  end;

  rule "RD or WR"
    column_ready(g)
  ==>
  var j: job_t;
      b: buffer_t;
      s: slot_t;
      c: column_t;
  begin
    j := group_actor(g);
    b := buffer_of(g);
    s := job[j].slot;
    c := job[j].columns;
    block_command();
    assert dram[g].open & dram[g].row = job[j].row "column command to a bank not open on its row";
    if job[j].dir = READ then
      for p: part_t do
        if !isundefined(part[p].slot[b][s].holder) then
          assert part[p].slot[b][s].holder = j "slot filled twice";
        end;
        part[p].slot[b][s].holder := j;
        part[p].slot[b][s].content[c] := cells[g][job[j].row][c];
      end;
      job[j].columns := job[j].columns + 1;
    else
      for p: part_t do
        assert !isundefined(part[p].slot[b][s].holder) "write drain from an empty slot";
        assert part[p].slot[b][s].holder = j "write drain from another job's slot";
        assert part[p].slot[b][s].content[c] = j "write drain of data that is not the job's";
      end;
      cells[g][job[j].row][c] := j;
      job[j].columns := job[j].columns + 1;
      if job[j].columns = COLUMNS then
        for p: part_t do
          undefine part[p].slot[b][s];
        end;
      end;
      -- With FAULT 2 the top frees the result slot at the first WR.
      if (job[j].columns = COLUMNS | FAULT = 2) & slots[b][s].state = DRAIN_HOLD & slots[b][s].job = j then
        release_slot(b, s);
      end;
    end;
  end;

  rule "PRE"
    precharge_ready(g)
  ==>
  var j: job_t;
  begin
    j := group_actor(g);
    block_command();
    dram[g].open := false;
    undefine dram[g].row;
    bank[g] := CLOSED;
    if promoted[g] = j then
      promoted[g] := JOBS;
    end;
    job[j].in_group := false;
    undefine job[j].opened;
    undefine job[j].columns;
    finish(j);
  end;
end;


-- A complete result row passes reads that wait for their slot.
ruleset g: group_t do
  rule "result row moves to the head of its group"
    promotion(g) < JOBS
  ==>
  begin
    promoted[g] := promotion(g);
  end;
end;


-- Host mode and recovery

rule "recovery PREA"
  mode = RECOVER
==>
begin
  precharge_all();
  mode := host_req ? HOST_ACK : RUN;
end;

rule "host request seen"
  mode = RUN & host_req
==>
begin
  mode := HOST_WAIT;
end;

rule "PREA for host mode"
  mode = HOST_WAIT
==>
begin
  precharge_all();
  mode := HOST_ACK;
end;

rule "host_mode_ack rises"
  mode = HOST_ACK
==>
begin
  assert host_req "host_mode_ack rises without a request";
  host_ack := true;
  mode := HOST;
end;

rule "host request fall seen"
  mode = HOST & !host_req
==>
begin
  host_ack := false;
  mode := RECOVER;
  for g: group_t do
    bank[g] := MAYBE_OPEN;
  end;
end;

rule "host raises host_mode_req"
  HOST_MODE = 1 & host = H_IDLE & !host_ack
==>
begin
  host_req := true;
  host := H_ASK;
end;

rule "host sees host_mode_ack high"
  host = H_ASK & host_ack
==>
begin
  for g: group_t do
    assert !dram[g].open "host_mode_ack high with a bank open";
  end;
  host := H_OWN;
end;

ruleset g: group_t; r: row_t do
  rule "host opens a row"
    host = H_OWN & host_ack & !dram[g].open
  ==>
  begin
    dram[g].open := true;
    dram[g].row := r;
  end;
end;

ruleset g: group_t do
  rule "host closes a row"
    host = H_OWN & host_ack & dram[g].open
  ==>
  begin
    dram[g].open := false;
    undefine dram[g].row;
  end;
end;

rule "host lowers host_mode_req"
  host = H_OWN & host_ack
==>
begin
  host_req := false;
  host := H_LEAVE;
end;

rule "host sees host_mode_ack low"
  host = H_LEAVE & !host_ack
==>
begin
  host := H_IDLE;
end;


-- Core reset in mid-traffic; the DRAM and the host keep their state.

rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  for j: job_t do
    if job[j].phase = QUEUED | job[j].phase = WAITING | job[j].phase = RESERVED then
      undefine job[j];
      job[j].phase := LOST;
    end;
  end;
  reads := 0;
  results := 0;
  undefine ahead;
  for g: group_t do
    enable[g] := true;
    bank[g] := MAYBE_OPEN;
    promoted[g] := JOBS;
  end;
  split := false;
  for b: buffer_t do
    for s: slot_t do
      slots[b][s].state := FREE;
      undefine slots[b][s].job;
      undefine slots[b][s].seen;
    end;
  end;
  undefine messages;
  for d: dir_t do
    message_count[d] := 0;
  end;
  for p: part_t do
    clear_part(p);
  end;
  latest := cells;
  mode := RECOVER;
  host_ack := false;
  if ACK_LOSS = 1 & host = H_OWN then
    host := H_ASK;
  end;
end;


rule "workload done"
  written = JOBS & quiet()
==>
begin
end;


-- Properties

invariant "host_mode_ack falls while the host owns the DRAM"
  !(host = H_OWN & !host_ack);

liveness "every job completes"
  quiet();

cover "a result row moves to the head of its group"
  SHOW_PROMOTION = 0 | exists g: group_t do promoted[g] < JOBS endexists;

ruleset b: buffer_t; s: slot_t do
  liveness "every reserved slot is freed"
    slots[b][s].state = FREE;
end;
