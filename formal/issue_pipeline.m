-- Kamnik-DMA issue pipeline, cycle by cycle, for one bank group pair

const
  PARTS: 2;
  GROUPS: 2;
  BUFFERS: 1;
  COLUMNS: 8;
  BEATS: 32;
  DESCRIPTORS: 4;

  -- configuration registers
  RL: 20;
  WL: 8;
  T_RCD: 2;
  T_RP: 2;
  T_RAS: 4;
  T_RC: 6;
  T_RRD: 2;
  T_CCD_S: 4;
  T_CCD_L: 4;
  T_WR: 2;
  T_RTP: 2;
  T_RFC: 1;
  SPLIT: 1;

  -- workload and environment
  WORKLOAD: 1;
  STALLS: 1;
  HOST_MODE: 0;

  -- 1 in the runs that must reach a promotion
  SHOW_PROMOTION: 0;

  -- SIMD side of one buffer port: 0 both may access, 1 the operand drain wins,
  -- 2 the result fill wins
  PORT_RULE: 2;

  -- cycle after its reservation from which a partition's stream can use a job
  JOB_DELAY: 2;

  -- seeded faults for the self-test, 0 in every real run: 1 the late form
  -- ignores the reservation in the issue register, 2 no port booking, 3 a
  -- result slot is freed at its first WR, 4 a slot is freed on the first
  -- partition's event, 5 a result row is promoted past a read of its own row
  FAULT: 0;

  WATCHDOG: 255;

  FIFO_DEPTH: 4;
  FILL_SPAN: RL + 8;
  DRAIN_SPAN: WL + 2;
  BOOK_SPAN: RL + WL + 12;
  WRITE_RECOVERY: WL + 4 + T_WR;
  SATURATE: 40;

type
  part_t: 0..PARTS-1;
  group_t: 0..GROUPS-1;
  buffer_t: 0..BUFFERS-1;
  slot_t: 0..1;
  column_t: 0..COLUMNS-1;
  beat_t: 0..BEATS-1;
  beat_count_t: 0..BEATS;
  job_t: 0..DESCRIPTORS-1;
  job_count_t: 0..DESCRIPTORS;
  since_t: 1..SATURATE;
  fifo_t: 0..FIFO_DEPTH;
  dir_t: enum { READ, RESULT };
  phase_t: enum { PENDING, WAITING, RESERVED, DONE };
  slot_state_t: enum { FREE, PARTS_HOLD, DRAIN_HOLD };
  row_cmd_t: enum { ACT, PRE, PREA };
  mode_t: enum { RECOVER, RUN, HOST_WAIT, HOST_ACK, HOST };

  job_r: record
    phase: phase_t;
    slot: slot_t;
    freed: boolean;
    in_group: boolean;
    opened: boolean;
    columns: 0..COLUMNS;
  end;

  slot_r: record
    state: slot_state_t;
    job: job_t;
    seen: array [part_t] of boolean;
  end;

  command_r: record
    row_valid: boolean;
    row_cmd: row_cmd_t;
    row_group: group_t;
    col_valid: boolean;
    col_write: boolean;
    col_group: group_t;
    col_addr: column_t;
    col_slot: slot_t;
    op_valid: boolean;
    op_job: job_t;
    op_slot: slot_t;
    res_valid: boolean;
    res_job: job_t;
    res_slot: slot_t;
  end;

  message_r: record
    job: job_t;
    slot: slot_t;
  end;

  access_r: record
    valid: boolean;
    slot: slot_t;
    beat: beat_t;
  end;

  part_r: record
    head: array [dir_t] of job_count_t;
    beats: array [dir_t] of beat_count_t;
    op_read_last: boolean;
    op_fifo: fifo_t;
    res_pin: boolean;
    res_fifo: fifo_t;
    res_ready: boolean;
    held: array [buffer_t] of array [slot_t] of array [beat_t] of boolean;
    evt_free: array [buffer_t] of array [slot_t] of boolean;
    evt_done: array [buffer_t] of array [slot_t] of boolean;
    evt_drain: array [buffer_t] of boolean;
    evt_fill: array [buffer_t] of boolean;
    op_stalls: 0..STALLS;
    res_stalls: 0..STALLS;
  end;

  -- Flags that the top keeps for both outcomes of its own decision and
  -- selects with the issue register in the next cycle
  late_r: record
    slot_if_kept: array [buffer_t] of array [slot_t] of slot_state_t;
    seen_if_kept: array [buffer_t] of array [slot_t] of array [part_t] of boolean;
    rrd_if_act: boolean;
    rrd_if_not: boolean;
    ccd_l_if_col: array [group_t] of boolean;
    ccd_l_if_not: array [group_t] of boolean;
    ccd_s_if_same: array [boolean] of boolean;
    ccd_s_if_not: array [boolean] of boolean;
    rd_window_if: array [buffer_t] of array [0..2] of boolean;
    wr_window_if: array [buffer_t] of array [0..2] of boolean;
  end;

var
  next_descriptor: job_count_t;
  job: array [job_t] of job_r;
  slots: array [buffer_t] of array [slot_t] of slot_r;
  promoted: array [group_t] of job_count_t;

  since_act: array [group_t] of since_t;
  since_pre: array [group_t] of since_t;
  since_rd: array [group_t] of since_t;
  since_wr: array [group_t] of since_t;
  since_column: array [group_t] of since_t;
  since_any_act: since_t;
  since_kind: array [boolean] of since_t;
  booked: array [buffer_t] of array [0..BOOK_SPAN-1] of boolean;
  row_pointer: group_t;
  column_pointer: group_t;

  mode: mode_t;
  count: 0..SATURATE;
  host_pin: boolean;
  host_req: boolean;
  host_ack: boolean;
  host_done: boolean;

  issue: command_r;
  part_command: command_r;
  pins: command_r;

  messages: array [dir_t] of array [job_t] of message_r;
  message_count: array [dir_t] of job_count_t;
  filled: array [buffer_t] of array [slot_t] of beat_count_t;
  fill_at: array [buffer_t] of array [0..FILL_SPAN-1] of access_r;
  drain_at: array [buffer_t] of array [0..DRAIN_SPAN-1] of access_r;
  part: array [part_t] of part_r;

  late: late_r;
  dram_open: array [group_t] of boolean;
  quiet_cycles: 0..WATCHDOG;


-- Workload tables

function job_dir(j: job_t): dir_t;
begin
  if WORKLOAD = 3 | WORKLOAD >= 5 then
    return (j < 2) ? READ : RESULT;
  end;
  return (j % 2 = 0) ? READ : RESULT;
end;

function job_group(j: job_t): group_t;
begin
  if WORKLOAD = 1 | WORKLOAD >= 5 then
    return 0;
  end;
  if WORKLOAD = 2 then
    return (j % 2 = 0) ? 0 : 1;
  end;
  return j % 2;
end;

function job_discard(j: job_t): boolean;
begin
  return WORKLOAD = 4 & (j = 0 | j = 3);
end;

-- Each descriptor has a row of its own, except that with WORKLOAD 6 the
-- first result writes the row of the second read.
function job_row(j: job_t): job_t;
begin
  if WORKLOAD = 6 & j = 2 then
    return 1;
  end;
  return j;
end;

function buffer_of(g: group_t): buffer_t;
begin
  return g % BUFFERS;
end;

function job_buffer(j: job_t): buffer_t;
begin
  return buffer_of(job_group(j));
end;

function recovery(): since_t;
var r: since_t;
begin
  r := T_RAS;
  if T_RTP > r then r := T_RTP; end;
  if WRITE_RECOVERY > r then r := WRITE_RECOVERY; end;
  if T_RFC > r then r := T_RFC; end;
  return r;
end;

function bump(x: since_t): since_t;
begin
  return (x < SATURATE) ? x + 1 : SATURATE;
end;


-- Top: slot states with the events as late terms

function slot_free(b: buffer_t; s: slot_t): boolean;
begin
  if slots[b][s].state = FREE then
    return true;
  end;
  if slots[b][s].state = DRAIN_HOLD then
    return false;
  end;
  if FAULT = 4 then
    return exists p: part_t do slots[b][s].seen[p] | part[p].evt_free[b][s] endexists;
  end;
  for p: part_t do
    if !slots[b][s].seen[p] & !part[p].evt_free[b][s] then
      return false;
    end;
  end;
  return true;
end;

function row_complete(j: job_t): boolean;
var b: buffer_t;
    s: slot_t;
begin
  if job[j].phase != RESERVED | job[j].freed then
    return false;
  end;
  b := job_buffer(j);
  s := job[j].slot;
  if slots[b][s].state != DRAIN_HOLD then
    return false;
  end;
  for p: part_t do
    if !slots[b][s].seen[p] & !part[p].evt_done[b][s] then
      return false;
    end;
  end;
  return true;
end;

-- The same flags from the registers of the late form
function late_slot_state(b: buffer_t; s: slot_t): slot_state_t;
begin
  if FAULT != 1 then
    if issue.op_valid then
      if job_buffer(issue.op_job) = b & issue.op_slot = s then
        return PARTS_HOLD;
      end;
    end;
    if issue.res_valid then
      if job_buffer(issue.res_job) = b & issue.res_slot = s then
        return job_discard(issue.res_job) ? PARTS_HOLD : DRAIN_HOLD;
      end;
    end;
  end;
  if issue.col_valid then
    if issue.col_write & ((FAULT != 3 & issue.col_addr = COLUMNS - 1) | (FAULT = 3 & issue.col_addr = 0)) & buffer_of(issue.col_group) = b & issue.col_slot = s then
      return FREE;
    end;
  end;
  return late.slot_if_kept[b][s];
end;

function late_seen(b: buffer_t; s: slot_t; p: part_t): boolean;
begin
  if FAULT != 1 then
    if issue.op_valid then
      if job_buffer(issue.op_job) = b & issue.op_slot = s then
        return false;
      end;
    end;
    if issue.res_valid then
      if job_buffer(issue.res_job) = b & issue.res_slot = s then
        return false;
      end;
    end;
  end;
  return late.seen_if_kept[b][s][p];
end;

function late_slot_free(b: buffer_t; s: slot_t): boolean;
var state: slot_state_t;
begin
  state := late_slot_state(b, s);
  if state = FREE then
    return true;
  end;
  if state = DRAIN_HOLD then
    return false;
  end;
  if FAULT = 4 then
    return exists p: part_t do late_seen(b, s, p) | part[p].evt_free[b][s] endexists;
  end;
  for p: part_t do
    if !late_seen(b, s, p) & !part[p].evt_free[b][s] then
      return false;
    end;
  end;
  return true;
end;

function late_row_done_seen(b: buffer_t; s: slot_t): boolean;
begin
  if late_slot_state(b, s) != DRAIN_HOLD then
    return false;
  end;
  for p: part_t do
    if !late_seen(b, s, p) then
      return false;
    end;
  end;
  return true;
end;

function late_row_complete(b: buffer_t; s: slot_t): boolean;
begin
  if late_slot_state(b, s) != DRAIN_HOLD then
    return false;
  end;
  for p: part_t do
    if !late_seen(b, s, p) & !part[p].evt_done[b][s] then
      return false;
    end;
  end;
  return true;
end;

function window_free(b: buffer_t; write: boolean): boolean;
var first: 0..BOOK_SPAN;
begin
  first := write ? WL + 1 : RL + 7;
  for i: 0..3 do
    if booked[b][first + i] then
      return false;
    end;
  end;
  return true;
end;

-- Outcome of the column decision in the issue register: 0 none, 1 RD, 2 WR
function issued_kind(b: buffer_t): 0..2;
begin
  if !issue.col_valid then
    return 0;
  end;
  if buffer_of(issue.col_group) != b then
    return 0;
  end;
  return issue.col_write ? 2 : 1;
end;

-- Whether a column command of the given kind decided now books cycle "at"
-- of the next cycle's booking table
function next_booking(kind: 0..2; at: 0..BOOK_SPAN): boolean;
begin
  if kind = 1 then
    return at >= RL + 6 & at <= RL + 9;
  end;
  if kind = 2 then
    return at >= WL & at <= WL + 3;
  end;
  return false;
end;

function late_window_free(b: buffer_t; write: boolean): boolean;
begin
  if write then
    return late.wr_window_if[b][issued_kind(b)];
  end;
  return late.rd_window_if[b][issued_kind(b)];
end;

function late_rrd(): boolean;
begin
  if issue.row_valid then
    if issue.row_cmd = ACT then
      return late.rrd_if_act;
    end;
  end;
  return late.rrd_if_not;
end;

function late_ccd_l(g: group_t): boolean;
begin
  if issue.col_valid then
    if issue.col_group = g then
      return late.ccd_l_if_col[g];
    end;
  end;
  return late.ccd_l_if_not[g];
end;

function late_ccd_s(write: boolean): boolean;
begin
  if issue.col_valid then
    if issue.col_write = write then
      return late.ccd_s_if_same[write];
    end;
  end;
  return late.ccd_s_if_not[write];
end;


-- Top: command candidates

function in_queue(j: job_t; g: group_t): boolean;
begin
  return job[j].phase != PENDING & job[j].phase != DONE & job[j].in_group & job_group(j) = g;
end;

-- A promoted result row stays the head until its PRE.
function group_head(g: group_t): job_count_t;
begin
  if promoted[g] < DESCRIPTORS then
    return promoted[g];
  end;
  for j: job_t do
    if in_queue(j, g) then
      return j;
    end;
  end;
  return DESCRIPTORS;
end;

-- Row done events seen from every partition in earlier cycles
function row_done_seen(b: buffer_t; s: slot_t): boolean;
begin
  if slots[b][s].state != DRAIN_HOLD then
    return false;
  end;
  for p: part_t do
    if !slots[b][s].seen[p] then
      return false;
    end;
  end;
  return true;
end;

-- Result job that moves to the head of group g at the end of this cycle,
-- DESCRIPTORS for none
function promotion(g: group_t): job_count_t;
var h: job_count_t;
begin
  h := group_head(g);
  if h = DESCRIPTORS | SPLIT = 0 then
    return DESCRIPTORS;
  end;
  if job[h].phase != WAITING then
    return DESCRIPTORS;
  end;
  for j: job_t do
    if j > h & in_queue(j, g) & job[j].phase = RESERVED then
      if job_dir(j) != RESULT | !row_done_seen(job_buffer(j), job[j].slot) then
        return DESCRIPTORS;
      end;
      if slots[job_buffer(j)][job[j].slot].job != j then
        return DESCRIPTORS;
      end;
      for i: job_t do
        if i < j & in_queue(i, g) & job_row(i) = job_row(j) & FAULT != 5 then
          return DESCRIPTORS;
        end;
      end;
      return j;
    end;
  end;
  return DESCRIPTORS;
end;

function fill_ready_all(b: buffer_t): boolean;
begin
  for p: part_t do
    if !part[p].evt_fill[b] then
      return false;
    end;
  end;
  return true;
end;

function drain_ready_all(b: buffer_t): boolean;
begin
  for p: part_t do
    if !part[p].evt_drain[b] then
      return false;
    end;
  end;
  return true;
end;

function act_candidate(g: group_t): boolean;
var j: job_count_t;
begin
  j := group_head(g);
  if j = DESCRIPTORS | mode != RUN | host_req then
    return false;
  end;
  if job[j].opened | job[j].columns = COLUMNS then
    return false;
  end;
  if job_dir(j) = READ then
    if job[j].phase != RESERVED then
      return false;
    end;
  elsif !row_complete(j) then
    return false;
  end;
  return since_pre[g] >= T_RP & since_act[g] >= T_RC & since_any_act >= T_RRD;
end;

function pre_candidate(g: group_t): boolean;
var j: job_count_t;
begin
  j := group_head(g);
  if j = DESCRIPTORS | mode != RUN | host_req then
    return false;
  end;
  if job[j].columns != COLUMNS | since_act[g] < T_RAS then
    return false;
  end;
  if job_dir(j) = READ then
    return since_rd[g] >= T_RTP;
  end;
  return since_wr[g] >= WRITE_RECOVERY;
end;

function column_candidate(g: group_t): boolean;
var j: job_count_t;
    write: boolean;
begin
  j := group_head(g);
  if j = DESCRIPTORS | mode != RUN | host_req then
    return false;
  end;
  if !job[j].opened | job[j].columns = COLUMNS then
    return false;
  end;
  write := job_dir(j) = RESULT;
  if since_act[g] < T_RCD | since_column[g] < T_CCD_L | since_kind[write] < T_CCD_S then
    return false;
  end;
  if FAULT != 2 & !window_free(buffer_of(g), write) then
    return false;
  end;
  if job[j].columns > 0 then
    return true;
  end;
  if write then
    return drain_ready_all(buffer_of(g));
  end;
  return fill_ready_all(buffer_of(g));
end;

function banks_settled(): boolean;
begin
  for g: group_t do
    if since_act[g] < T_RAS | since_rd[g] < T_RTP | since_wr[g] < WRITE_RECOVERY then
      return false;
    end;
  end;
  return true;
end;

function reserve_head(d: dir_t): job_count_t;
begin
  for j: job_t do
    if job[j].phase = WAITING & job_dir(j) = d then
      return j;
    end;
  end;
  return DESCRIPTORS;
end;


-- Partitions

-- Result job that the stream of p fills now (k = 0) or next (k = 1)
function result_job(p: part_t; k: 0..1): job_count_t;
var i: 0..DESCRIPTORS + 1;
begin
  i := part[p].head[RESULT] + k;
  if i < message_count[RESULT] then
    return messages[RESULT][i].job;
  end;
  return DESCRIPTORS;
end;

-- Slot that the job message of the stream's current job carries
function stream_slot(p: part_t; d: dir_t): slot_t;
begin
  return messages[d][part[p].head[d]].slot;
end;

function operand_job(p: part_t): job_count_t;
begin
  if part[p].head[READ] < message_count[READ] then
    return messages[READ][part[p].head[READ]].job;
  end;
  return DESCRIPTORS;
end;

procedure drop_messages(d: dir_t);
var lowest: job_count_t;
begin
  lowest := DESCRIPTORS;
  for p: part_t do
    if part[p].head[d] < lowest then
      lowest := part[p].head[d];
    end;
  end;
  while lowest > 0 do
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
    lowest := lowest - 1;
  end;
end;

procedure clear_command(var c: command_r);
begin
  undefine c;
  c.row_valid := false;
  c.col_valid := false;
  c.op_valid := false;
  c.res_valid := false;
end;

procedure finish(j: job_t);
begin
  if job[j].phase = RESERVED & job[j].freed & !job[j].in_group then
    job[j].phase := DONE;
    undefine job[j].slot;
    undefine job[j].freed;
    undefine job[j].in_group;
  end;
end;

function all_done(): boolean;
begin
  for j: job_t do
    if job[j].phase != DONE then
      return false;
    end;
  end;
  return true;
end;


startstate "core reset released"
begin
  next_descriptor := 0;
  undefine job;
  for j: job_t do
    job[j].phase := PENDING;
  end;
  undefine slots;
  for b: buffer_t do
    for s: slot_t do
      slots[b][s].state := FREE;
    end;
  end;
  for g: group_t do
    since_act[g] := SATURATE;
    since_pre[g] := SATURATE;
    since_rd[g] := SATURATE;
    since_wr[g] := SATURATE;
    since_column[g] := SATURATE;
  end;
  since_any_act := SATURATE;
  for w: boolean do
    since_kind[w] := SATURATE;
  end;
  for b: buffer_t do
    for i: 0..BOOK_SPAN-1 do
      booked[b][i] := false;
    end;
  end;
  row_pointer := 0;
  column_pointer := 0;
  for g: group_t do
    promoted[g] := DESCRIPTORS;
  end;
  quiet_cycles := 0;
  for g: group_t do
    dram_open[g] := false;
  end;
  mode := RECOVER;
  count := recovery();
  host_pin := false;
  host_req := false;
  host_ack := false;
  host_done := HOST_MODE = 0;
  clear_command(issue);
  clear_command(part_command);
  clear_command(pins);
  undefine messages;
  for d: dir_t do
    message_count[d] := 0;
  end;
  for b: buffer_t do
    for s: slot_t do
      filled[b][s] := 0;
    end;
    for i: 0..FILL_SPAN-1 do
      undefine fill_at[b][i];
      fill_at[b][i].valid := false;
    end;
    for i: 0..DRAIN_SPAN-1 do
      undefine drain_at[b][i];
      drain_at[b][i].valid := false;
    end;
  end;
  for p: part_t do
    for d: dir_t do
      part[p].head[d] := 0;
      part[p].beats[d] := 0;
    end;
    part[p].op_read_last := false;
    part[p].op_fifo := 0;
    part[p].res_pin := false;
    part[p].res_fifo := 0;
    part[p].res_ready := true;
    for b: buffer_t do
      for s: slot_t do
        for i: beat_t do
          part[p].held[b][s][i] := false;
        end;
        part[p].evt_free[b][s] := false;
        part[p].evt_done[b][s] := false;
      end;
      part[p].evt_drain[b] := false;
      part[p].evt_fill[b] := true;
    end;
    part[p].op_stalls := STALLS;
    part[p].res_stalls := STALLS;
  end;
  -- registers of the late form as they leave reset
  for b: buffer_t do
    for s: slot_t do
      late.slot_if_kept[b][s] := FREE;
      for p: part_t do
        late.seen_if_kept[b][s][p] := false;
      end;
    end;
    for k: 0..2 do
      late.rd_window_if[b][k] := true;
      late.wr_window_if[b][k] := true;
    end;
  end;
  late.rrd_if_act := true;
  late.rrd_if_not := true;
  for g: group_t do
    late.ccd_l_if_col[g] := true;
    late.ccd_l_if_not[g] := true;
  end;
  for w: boolean do
    late.ccd_s_if_same[w] := true;
    late.ccd_s_if_not[w] := true;
  end;
end;



-- A slot is in use while a partition still has a job on it, a DRAM fill for
-- it is on its way, or it holds beats that no pending WR will read.
function slot_in_use(b: buffer_t; s: slot_t): boolean;
var j: job_count_t;
    drain_pending: boolean;
begin
  for p: part_t do
    for d: dir_t do
      for i: job_t do
        if i >= part[p].head[d] & i < message_count[d] then
          j := messages[d][i].job;
          if job_buffer(j) = b & messages[d][i].slot = s then
            return true;
          end;
        end;
      end;
    end;
  end;
  for i: 0..FILL_SPAN-1 do
    if fill_at[b][i].valid then
      if fill_at[b][i].slot = s then
        return true;
      end;
    end;
  end;
  drain_pending := false;
  for i: 0..DRAIN_SPAN-1 do
    if drain_at[b][i].valid then
      if drain_at[b][i].slot = s then
        drain_pending := true;
      end;
    end;
  end;
  for i: 0..2 do
    if i = 0 & issue.col_valid then
      if buffer_of(issue.col_group) = b & issue.col_slot = s then
        if !issue.col_write then return true; end;
        drain_pending := true;
      end;
    end;
    if i = 1 & part_command.col_valid then
      if buffer_of(part_command.col_group) = b & part_command.col_slot = s then
        if !part_command.col_write then return true; end;
        drain_pending := true;
      end;
    end;
    if i = 2 & pins.col_valid then
      if buffer_of(pins.col_group) = b & pins.col_slot = s then
        if !pins.col_write then return true; end;
        drain_pending := true;
      end;
    end;
  end;
  if !drain_pending then
    for p: part_t do
      for i: beat_t do
        if part[p].held[b][s][i] then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

procedure reserve(j: job_t; s: slot_t);
var b: buffer_t;
begin
  b := job_buffer(j);
  assert !slot_in_use(b, s) "slot reserved while its partitions still use it";
  slots[b][s].state := (job_dir(j) = READ | job_discard(j)) ? PARTS_HOLD : DRAIN_HOLD;
  slots[b][s].job := j;
  for p: part_t do
    slots[b][s].seen[p] := false;
  end;
  filled[b][s] := 0;
  job[j].phase := RESERVED;
  job[j].slot := s;
end;

procedure shift_pipeline();
begin
  for b: buffer_t do
    for i: 0..FILL_SPAN-2 do
      fill_at[b][i] := fill_at[b][i + 1];
    end;
    undefine fill_at[b][FILL_SPAN-1];
    fill_at[b][FILL_SPAN-1].valid := false;
    for i: 0..DRAIN_SPAN-2 do
      drain_at[b][i] := drain_at[b][i + 1];
    end;
    undefine drain_at[b][DRAIN_SPAN-1];
    drain_at[b][DRAIN_SPAN-1].valid := false;
    for i: 0..BOOK_SPAN-2 do
      booked[b][i] := booked[b][i + 1];
    end;
    booked[b][BOOK_SPAN-1] := false;
  end;
end;


-- One clk cycle. The SIMD units choose their ready and valid inputs (a bit
-- per partition, low at most STALLS times each) and the host may raise its
-- request once.
ruleset op_low: 0..3; res_low: 0..3; raise: boolean do
  rule "clk"
    (forall p: part_t do
       ((op_low / (p + 1)) % 2 = 0 | part[p].op_stalls > 0) & ((res_low / (p + 1)) % 2 = 0 | part[p].res_stalls > 0)
     end)
    & (!raise | (!host_done & !host_pin & !host_ack))
  ==>
  var
    decision: command_r;
    j: job_count_t;
    k: job_count_t;
    b: buffer_t;
    s: slot_t;
    g2: group_t;
    row_group: 0..GROUPS;
    column_group: 0..GROUPS;
    read_slot: 0..2;
    prea: boolean;
    uses: 0..4;
    left: beat_count_t;
    waiting: boolean;
    fill: access_r;
    drain: access_r;
    free_now: array [buffer_t] of array [slot_t] of boolean;
    events_free: array [part_t] of array [buffer_t] of array [slot_t] of boolean;
    events_done: array [part_t] of array [buffer_t] of array [slot_t] of boolean;
    op_ready: array [part_t] of boolean;
    res_valid: array [part_t] of boolean;
    op_read: array [part_t] of boolean;
    res_write: array [part_t] of boolean;
    res_take: array [part_t] of boolean;
    promote: array [group_t] of job_count_t;
  begin
    -- inputs of this cycle
    for p: part_t do
      op_ready[p] := (op_low / (p + 1)) % 2 = 0;
      res_valid[p] := (res_low / (p + 1)) % 2 = 0;
      if !op_ready[p] then part[p].op_stalls := part[p].op_stalls - 1; end;
      if !res_valid[p] then part[p].res_stalls := part[p].res_stalls - 1; end;
    end;
    if raise then
      host_pin := true;
    end;
    if host_pin & host_ack then
      host_pin := false;
      host_done := true;
    end;

    -- promotions, from the group queues as this cycle's decision sees them
    for g: group_t do
      promote[g] := promotion(g);
    end;

    -- late form against the straightforward state
    for bb: buffer_t do
      for ss: slot_t do
        free_now[bb][ss] := slot_free(bb, ss);
        assert late_slot_free(bb, ss) = free_now[bb][ss] "late slot-free flag differs from the slot state";
        assert late_row_done_seen(bb, ss) = row_done_seen(bb, ss) "late row-done-seen flag differs";
        if slots[bb][ss].state = DRAIN_HOLD then
          assert late_row_complete(bb, ss) = row_complete(slots[bb][ss].job) "late row-complete flag differs";
        else
          assert !late_row_complete(bb, ss) "late row-complete flag for a slot not held for a drain";
        end;
      end;
      for w: boolean do
        assert late_window_free(bb, w) = window_free(bb, w) "late port-booking flag differs";
      end;
    end;
    assert late_rrd() = (since_any_act >= T_RRD) "late tRRD flag differs";
    for g: group_t do
      assert late_ccd_l(g) = (since_column[g] >= T_CCD_L) "late tCCD_L flag differs";
    end;
    for w: boolean do
      assert late_ccd_s(w) = (since_kind[w] >= T_CCD_S) "late tCCD_S flag differs";
    end;

    -- events from the partition flops, each one expected by its slot
    for p: part_t do
      for bb: buffer_t do
        for ss: slot_t do
          events_free[p][bb][ss] := part[p].evt_free[bb][ss];
          events_done[p][bb][ss] := part[p].evt_done[bb][ss];
          if events_free[p][bb][ss] then
            assert slots[bb][ss].state = PARTS_HOLD "evt_slot_free for a slot not held for the partitions";
            assert !slots[bb][ss].seen[p] "second evt_slot_free from one partition";
          end;
          if events_done[p][bb][ss] then
            assert slots[bb][ss].state = DRAIN_HOLD "evt_row_done for a slot not held for a drain";
            assert !slots[bb][ss].seen[p] "second evt_row_done from one partition";
          end;
        end;
      end;
    end;

    -- top: reservations, read direction first
    clear_command(decision);
    read_slot := 2;
    j := reserve_head(READ);
    if j < DESCRIPTORS then
      b := job_buffer(j);
      for t: slot_t do
        if read_slot = 2 & free_now[b][t] & (SPLIT = 0 | t = 0) then
          read_slot := t;
        end;
      end;
      if read_slot < 2 then
        decision.op_valid := true;
        decision.op_job := j;
        decision.op_slot := read_slot;
      end;
    end;
    k := reserve_head(RESULT);
    if k < DESCRIPTORS then
      b := job_buffer(k);
      for t: slot_t do
        if !decision.res_valid & free_now[b][t] & (SPLIT = 0 | t = 1) then
          if !decision.op_valid | job_buffer(j) != b | read_slot != t then
            decision.res_valid := true;
            decision.res_job := k;
            decision.res_slot := t;
          end;
        end;
      end;
    end;

    -- top: row and column commands
    prea := false;
    if mode = RECOVER then
      prea := count = 0;
    elsif mode = RUN & host_req then
      prea := banks_settled();
    end;
    row_group := GROUPS;
    column_group := GROUPS;
    if !prea then
      for i: 0..GROUPS-1 do
        g2 := (row_pointer + i) % GROUPS;
        if row_group = GROUPS & (act_candidate(g2) | pre_candidate(g2)) then
          row_group := g2;
        end;
      end;
    end;
    for i: 0..GROUPS-1 do
      g2 := (column_pointer + i) % GROUPS;
      if column_group = GROUPS & column_candidate(g2) then
        if job[group_head(g2)].columns > 0 then
          column_group := g2;
        end;
      end;
    end;
    for i: 0..GROUPS-1 do
      g2 := (column_pointer + i) % GROUPS;
      if column_group = GROUPS & column_candidate(g2) then
        column_group := g2;
      end;
    end;
    if prea then
      decision.row_valid := true;
      decision.row_cmd := PREA;
    elsif row_group < GROUPS then
      decision.row_valid := true;
      decision.row_group := row_group;
      decision.row_cmd := act_candidate(row_group) ? ACT : PRE;
    end;
    if column_group < GROUPS then
      j := group_head(column_group);
      decision.col_valid := true;
      decision.col_group := column_group;
      decision.col_write := job_dir(j) = RESULT;
      decision.col_addr := job[j].columns;
      decision.col_slot := job[j].slot;
    end;

    -- DRAM pins: bank states, and the buffer accesses that the command starts
    if pins.row_valid then
      if pins.row_cmd = PREA then
        for g: group_t do
          dram_open[g] := false;
        end;
      elsif pins.row_cmd = ACT then
        assert !dram_open[pins.row_group] "ACT to an open bank";
        dram_open[pins.row_group] := true;
      else
        dram_open[pins.row_group] := false;
      end;
    end;
    if pins.col_valid then
      assert dram_open[pins.col_group] "column command to a closed bank";
      b := buffer_of(pins.col_group);
      for i: 0..3 do
        if pins.col_write then
          assert !drain_at[b][WL - 2 + i].valid "two drains in one cycle";
          drain_at[b][WL - 2 + i].valid := true;
          drain_at[b][WL - 2 + i].slot := pins.col_slot;
          drain_at[b][WL - 2 + i].beat := 4 * pins.col_addr + i;
        else
          assert !fill_at[b][RL + 4 + i].valid "two fills in one cycle";
          fill_at[b][RL + 4 + i].valid := true;
          fill_at[b][RL + 4 + i].slot := pins.col_slot;
          fill_at[b][RL + 4 + i].beat := 4 * pins.col_addr + i;
        end;
      end;
    end;

    -- partitions: SIMD side
    for p: part_t do
      op_read[p] := false;
      j := operand_job(p);
      if j < DESCRIPTORS then
        b := job_buffer(j);
        s := stream_slot(p, READ);
        if part[p].op_fifo + (part[p].op_read_last ? 1 : 0) < FIFO_DEPTH then
          if job_discard(j) then
            op_read[p] := true;
          elsif filled[b][s] = BEATS & !fill_at[b][0].valid & !drain_at[b][0].valid then
            op_read[p] := true;
          end;
        end;
      end;
      res_write[p] := false;
      res_take[p] := false;
      k := result_job(p, 0);
      if k < DESCRIPTORS & part[p].res_fifo > 0 then
        b := job_buffer(k);
        if job_discard(k) then
          res_take[p] := true;
        elsif !fill_at[b][0].valid & !drain_at[b][0].valid then
          res_write[p] := true;
          if op_read[p] & !job_discard(j) & job_buffer(j) = b then
            if PORT_RULE = 1 then
              res_write[p] := false;
            elsif PORT_RULE = 2 then
              op_read[p] := false;
            end;
          end;
          res_take[p] := res_write[p];
        end;
      end;
    end;

    -- partitions: one access per buffer port and cycle, and no beat overwritten before it is read
    for p: part_t do
      for bb: buffer_t do
        uses := 0;
        fill := fill_at[bb][0];
        drain := drain_at[bb][0];
        if fill.valid then
          uses := uses + 1;
          assert !part[p].held[bb][fill.slot][fill.beat] "DRAM fill overwrites a beat not yet read";
          part[p].held[bb][fill.slot][fill.beat] := true;
        end;
        if drain.valid then
          assert !fill.valid "write drain meets a DRAM fill on one buffer's port";
          uses := uses + 1;
          assert part[p].held[bb][drain.slot][drain.beat] "write drain reads a beat not written";
          part[p].held[bb][drain.slot][drain.beat] := false;
        end;
        if op_read[p] then
          j := operand_job(p);
          if !job_discard(j) & job_buffer(j) = bb then
            uses := uses + 1;
            s := stream_slot(p, READ);
            assert part[p].held[bb][s][part[p].beats[READ]] "operand drain reads a beat not written";
            part[p].held[bb][s][part[p].beats[READ]] := false;
          end;
        end;
        if res_write[p] then
          k := result_job(p, 0);
          if job_buffer(k) = bb then
            uses := uses + 1;
            s := stream_slot(p, RESULT);
            assert !part[p].held[bb][s][part[p].beats[RESULT]] "result fill overwrites a beat not yet drained";
            part[p].held[bb][s][part[p].beats[RESULT]] := true;
          end;
        end;
        assert uses <= 1 "two accesses to one buffer port in one cycle";
      end;
    end;
    for bb: buffer_t do
      if fill_at[bb][0].valid then
        filled[bb][fill_at[bb][0].slot] := filled[bb][fill_at[bb][0].slot] + 1;
      end;
    end;

    -- top registers: late form for the next cycle, from the state before this cycle's decision
    for bb: buffer_t do
      for ss: slot_t do
        if slots[bb][ss].state = PARTS_HOLD & free_now[bb][ss] then
          late.slot_if_kept[bb][ss] := FREE;
        else
          late.slot_if_kept[bb][ss] := slots[bb][ss].state;
        end;
        for p: part_t do
          if late.slot_if_kept[bb][ss] = FREE then
            late.seen_if_kept[bb][ss][p] := false;
          elsif slots[bb][ss].state = PARTS_HOLD then
            late.seen_if_kept[bb][ss][p] := slots[bb][ss].seen[p] | events_free[p][bb][ss];
          else
            late.seen_if_kept[bb][ss][p] := slots[bb][ss].seen[p] | events_done[p][bb][ss];
          end;
        end;
      end;
    end;
    late.rrd_if_act := 1 >= T_RRD;
    late.rrd_if_not := bump(since_any_act) >= T_RRD;
    for g: group_t do
      late.ccd_l_if_col[g] := 1 >= T_CCD_L;
      late.ccd_l_if_not[g] := bump(since_column[g]) >= T_CCD_L;
    end;
    for w: boolean do
      late.ccd_s_if_same[w] := 1 >= T_CCD_S;
      late.ccd_s_if_not[w] := bump(since_kind[w]) >= T_CCD_S;
    end;
    for bb: buffer_t do
      for kind: 0..2 do
        late.rd_window_if[bb][kind] := true;
        late.wr_window_if[bb][kind] := true;
        for i: 0..3 do
          if booked[bb][RL + 8 + i] | next_booking(kind, RL + 7 + i) then
            late.rd_window_if[bb][kind] := false;
          end;
          if booked[bb][WL + 2 + i] | next_booking(kind, WL + 1 + i) then
            late.wr_window_if[bb][kind] := false;
          end;
        end;
      end;
    end;

    -- top registers: slot states take this cycle's events, reservations and the 8th WR
    for bb: buffer_t do
      for ss: slot_t do
        if slots[bb][ss].state = PARTS_HOLD & free_now[bb][ss] then
          j := slots[bb][ss].job;
          slots[bb][ss].state := FREE;
          undefine slots[bb][ss].job;
          undefine slots[bb][ss].seen;
          job[j].freed := true;
          finish(j);
        elsif slots[bb][ss].state != FREE then
          for p: part_t do
            slots[bb][ss].seen[p] := slots[bb][ss].seen[p] | events_free[p][bb][ss] | events_done[p][bb][ss];
          end;
        end;
      end;
    end;
    if decision.op_valid then
      reserve(decision.op_job, decision.op_slot);
    end;
    if decision.res_valid then
      reserve(decision.res_job, decision.res_slot);
    end;

    -- top registers: dispatch, one descriptor per cycle
    if next_descriptor < DESCRIPTORS then
      j := next_descriptor;
      job[j].phase := WAITING;
      job[j].freed := false;
      job[j].in_group := !job_discard(j);
      job[j].opened := false;
      job[j].columns := 0;
      next_descriptor := next_descriptor + 1;
    end;

    -- top registers: bank and bus timers, booking, rotation
    for g: group_t do
      since_act[g] := bump(since_act[g]);
      since_pre[g] := bump(since_pre[g]);
      since_rd[g] := bump(since_rd[g]);
      since_wr[g] := bump(since_wr[g]);
      since_column[g] := bump(since_column[g]);
    end;
    since_any_act := bump(since_any_act);
    for w: boolean do
      since_kind[w] := bump(since_kind[w]);
    end;
    if decision.row_valid then
      if decision.row_cmd = PREA then
        for g: group_t do
          since_pre[g] := 1;
        end;
        for jj: job_t do
          if job[jj].phase = WAITING | job[jj].phase = RESERVED then
            if job[jj].in_group then
              if job[jj].columns = COLUMNS then
                if promoted[job_group(jj)] = jj then
                  promoted[job_group(jj)] := DESCRIPTORS;
                end;
                job[jj].in_group := false;
                undefine job[jj].opened;
                undefine job[jj].columns;
                finish(jj);
              else
                job[jj].opened := false;
              end;
            end;
          end;
        end;
      else
        j := group_head(decision.row_group);
        row_pointer := (decision.row_group + 1) % GROUPS;
        if decision.row_cmd = ACT then
          since_act[decision.row_group] := 1;
          since_any_act := 1;
          job[j].opened := true;
        else
          since_pre[decision.row_group] := 1;
          if promoted[decision.row_group] = j then
            promoted[decision.row_group] := DESCRIPTORS;
          end;
          job[j].in_group := false;
          undefine job[j].opened;
          undefine job[j].columns;
          finish(j);
        end;
      end;
    end;
    if decision.col_valid then
      g2 := decision.col_group;
      j := group_head(g2);
      column_pointer := (g2 + 1) % GROUPS;
      since_column[g2] := 1;
      since_kind[decision.col_write] := 1;
      if decision.col_write then
        since_wr[g2] := 1;
      else
        since_rd[g2] := 1;
      end;
      job[j].columns := job[j].columns + 1;
      b := buffer_of(g2);
      for i: 0..3 do
        if decision.col_write then
          booked[b][WL + 1 + i] := true;
        else
          booked[b][RL + 7 + i] := true;
        end;
      end;
      -- the top frees a result slot at the decision of its last WR (FAULT 3: its first)
      if decision.col_write & ((FAULT != 3 & job[j].columns = COLUMNS) | (FAULT = 3 & job[j].columns = 1)) then
        assert slots[b][decision.col_slot].state = DRAIN_HOLD "WR of a slot not held for a drain";
        slots[b][decision.col_slot].state := FREE;
        undefine slots[b][decision.col_slot].job;
        undefine slots[b][decision.col_slot].seen;
        job[j].freed := true;
        finish(j);
      end;
    end;

    -- top registers: a complete result row passes reads that wait for their slot
    for g: group_t do
      if promote[g] < DESCRIPTORS then
        promoted[g] := promote[g];
      end;
    end;

    -- top registers: host mode and recovery
    if mode = RECOVER then
      if count = 0 then
        if host_req then
          mode := HOST_ACK;
          count := 1 + T_RP;
        else
          mode := RUN;
        end;
      else
        count := count - 1;
      end;
    elsif mode = RUN then
      if prea then
        mode := HOST_ACK;
        count := 1 + T_RP;
      end;
    elsif mode = HOST_ACK then
      if count = 0 then
        host_ack := true;
        mode := HOST;
      else
        count := count - 1;
      end;
    elsif mode = HOST then
      if !host_req then
        host_ack := false;
        mode := RECOVER;
        count := recovery() - 1;
      end;
    end;
    host_req := host_pin;

    -- partitions: streams and event flops for the next cycle
    for p: part_t do
      for bb: buffer_t do
        for ss: slot_t do
          part[p].evt_free[bb][ss] := false;
          part[p].evt_done[bb][ss] := false;
        end;
      end;
      if part[p].op_fifo > 0 & op_ready[p] then
        part[p].op_fifo := part[p].op_fifo - 1;
      end;
      if part[p].op_read_last then
        part[p].op_fifo := part[p].op_fifo + 1;
      end;
      part[p].op_read_last := op_read[p];
      if op_read[p] then
        j := operand_job(p);
        s := stream_slot(p, READ);
        part[p].beats[READ] := part[p].beats[READ] + 1;
        if part[p].beats[READ] = BEATS then
          part[p].beats[READ] := 0;
          part[p].head[READ] := part[p].head[READ] + 1;
          part[p].evt_free[job_buffer(j)][s] := true;
        end;
      end;
      if res_take[p] then
        k := result_job(p, 0);
        s := stream_slot(p, RESULT);
        part[p].res_fifo := part[p].res_fifo - 1;
        part[p].beats[RESULT] := part[p].beats[RESULT] + 1;
        if part[p].beats[RESULT] = BEATS then
          part[p].beats[RESULT] := 0;
          part[p].head[RESULT] := part[p].head[RESULT] + 1;
          if job_discard(k) then
            part[p].evt_free[job_buffer(k)][s] := true;
          else
            part[p].evt_done[job_buffer(k)][s] := true;
          end;
        end;
      end;
      if part[p].res_pin then
        part[p].res_fifo := part[p].res_fifo + 1;
      end;
      part[p].res_pin := res_valid[p] & part[p].res_ready;
      part[p].res_ready := part[p].res_fifo + (part[p].res_pin ? 1 : 0) <= FIFO_DEPTH - 1;

      -- evt_drain_ready from the result jobs as they stand at the end of the cycle
      for bb: buffer_t do
        part[p].evt_drain[bb] := true;
        k := result_job(p, 0);
        if k < DESCRIPTORS then
          if job_buffer(k) = bb & !job_discard(k) then
            left := BEATS - part[p].beats[RESULT];
            part[p].evt_drain[bb] := left <= WL + 1;
          end;
        end;
        if k = DESCRIPTORS | job_buffer(k) != bb | job_discard(k) then
          k := result_job(p, 1);
          if k < DESCRIPTORS then
            if !job_discard(k) & job_buffer(k) = bb then
              part[p].evt_drain[bb] := false;
            end;
          end;
        end;
      end;
    end;

    -- job messages reach the partitions' registers, then the command pipeline moves on
    for d: dir_t do
      drop_messages(d);
    end;
    if JOB_DELAY = 2 then
      if issue.op_valid then
        messages[READ][message_count[READ]].job := issue.op_job;
        messages[READ][message_count[READ]].slot := issue.op_slot;
        message_count[READ] := message_count[READ] + 1;
      end;
      if issue.res_valid then
        messages[RESULT][message_count[RESULT]].job := issue.res_job;
        messages[RESULT][message_count[RESULT]].slot := issue.res_slot;
        message_count[RESULT] := message_count[RESULT] + 1;
      end;
    else
      if part_command.op_valid then
        messages[READ][message_count[READ]].job := part_command.op_job;
        messages[READ][message_count[READ]].slot := part_command.op_slot;
        message_count[READ] := message_count[READ] + 1;
      end;
      if part_command.res_valid then
        messages[RESULT][message_count[RESULT]].job := part_command.res_job;
        messages[RESULT][message_count[RESULT]].slot := part_command.res_slot;
        message_count[RESULT] := message_count[RESULT] + 1;
      end;
    end;
    -- evt_fill_ready from the operand jobs as they stand at the end of the cycle
    for p: part_t do
      for bb: buffer_t do
        part[p].evt_fill[bb] := true;
        waiting := false;
        for i: job_t do
          if i >= part[p].head[READ] & i < message_count[READ] then
            j := messages[READ][i].job;
            s := messages[READ][i].slot;
            if job_buffer(j) = bb & !job_discard(j) then
              if filled[bb][s] = BEATS then
                if i = part[p].head[READ] then
                  if BEATS - part[p].beats[READ] > RL + 7 then
                    part[p].evt_fill[bb] := false;
                  end;
                elsif !waiting then
                  part[p].evt_fill[bb] := false;
                end;
              else
                waiting := true;
              end;
            end;
          end;
        end;
      end;
    end;

    pins := part_command;
    part_command := issue;
    issue := decision;
    shift_pipeline();

    -- progress watchdog: a decision, a stream beat or a dispatch every WATCHDOG cycles
    if all_done() | decision.row_valid | decision.col_valid | decision.op_valid | decision.res_valid
       | (exists p: part_t do op_read[p] | res_take[p] endexists) then
      quiet_cycles := 0;
    else
      assert quiet_cycles < WATCHDOG - 1 "no progress for WATCHDOG cycles";
      quiet_cycles := quiet_cycles + 1;
    end;
  end;
end;


cover "a result row moves to the head of its group"
  SHOW_PROMOTION = 0 | exists g: group_t do promoted[g] < DESCRIPTORS endexists;

invariant "promoted row ahead of a job of its own row"
  forall g: group_t do
    promoted[g] = DESCRIPTORS
    | forall i: job_t do !(i < promoted[g] & in_queue(i, g) & job_row(i) = job_row(promoted[g])) endforall
  endforall;
