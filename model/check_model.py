#!/usr/bin/env python3
"""Checks of the reference model and of the cases it writes."""

from __future__ import annotations

import argparse
import collections
import dataclasses
import pathlib
import sys
from typing import Optional

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import kamnik_model as km  # noqa: E402
import rs_code  # noqa: E402
import make_cases  # noqa: E402

PIPELINE = 3  # decision to DRAM pins
BACKPRESSURE_SETTLE = 400


def accepted_words(result: km.RunResult) -> dict[int, int]:
    pending = [r.value for r in result.stimulus if r.kind == km.KIND_DESCRIPTOR]
    words = {}
    for record in result.records:
        if record.desc_accepted:
            words[record.cycle] = pending.pop(0)
    return words


def decode(registers: dict) -> dict:
    timing0, timing1, timing2, timing3 = (registers[address] for address in km.TIMING_REGISTERS)
    limits = {
        "tRCD": timing0 & 255, "tRP": timing0 >> 8 & 255, "tRAS": timing0 >> 16 & 255, "tRC": timing0 >> 24,
        "tRRD": timing1 & 255, "tCCD_S": timing1 >> 8 & 255, "tCCD_L": timing1 >> 16 & 255, "tWR": timing1 >> 24,
        "tRTP": timing2 & 255, "RL": timing2 >> 8 & 31, "WL": timing2 >> 16 & 31, "tRFC": timing3 & 1023,
    }
    limits["recovery"] = max(limits["tRAS"], limits["tRTP"], limits["WL"] + 4 + limits["tWR"], limits["tRFC"])
    return limits


def timing_by_cycle(result: km.RunResult, device: bool = False) -> list[dict]:
    """The timing registers in force in each decision cycle, from the packets
    accepted at the pins (they act two cycles later) and the core resets. With
    device, the DRAM's own timings instead, which core reset leaves as they were."""
    words = accepted_words(result)
    registers = dict(km.REGISTER_RESET)
    pending = []
    table = []
    for record in result.records:
        now = record.cycle
        for entry in [p for p in pending if p[0] == now]:
            if entry[1] in km.REGISTER_STORED_BITS:
                registers[entry[1]] = entry[2] & km.REGISTER_STORED_BITS[entry[1]]
        pending = [p for p in pending if p[0] > now]
        table.append(decode(registers))
        word = words.get(now)
        if word is not None and word >> 63:
            pending.append((now + 2, (word >> 32) & 0xFF, word & 0xFFFFFFFF))
        if record.core_reset:
            if not device:
                registers = dict(km.REGISTER_RESET)
            pending = []
    return table


def dram_violations(result: km.RunResult) -> list[str]:
    return walk_trace(result)[0]


def walk_trace(result: km.RunResult) -> tuple[list[str], collections.Counter]:
    """Checks the pc0 command trace as a DRAM would, from the pins alone. Each
    rule's length comes from the device's timings in the decision cycle of the
    command that starts it, the recovery from those of the PREA's, and no
    command comes within tRFC of a refresh from the host. Also counts, per
    rule, the ACT and PRE commands that it alone held back until its limit."""
    problems = []
    at_limit = collections.Counter()
    timing = timing_by_cycle(result, device=True)
    refreshes = {r.cycle for r in result.stimulus if r.kind == km.KIND_REFRESH}
    refresh_end = None
    last_refresh = None
    open_row = {}
    unknown = True              # after core reset or host mode every bank may be open
    # First pin cycle that each rule allows, per bank, group or bus
    allowed = {rule: {} for rule in ("tRP", "tRC", "tRAS", "tRTP", "tWR", "tRCD", "tCCD_L", "tRRD", "tCCD_S")}
    quiet_from = None           # first decision cycle of the current recovery
    previous_ack = False
    previous_reset = True

    def pending(rule: str, key, now: int) -> bool:
        return now < allowed[rule].get(key, 0)

    def start(rule: str, key, cycle: int) -> None:
        allowed[rule][key] = max(allowed[rule].get(key, 0), cycle)

    def count_limit(rules: dict, now: int) -> None:
        """A command one cycle after every rule but one allowed it, exactly at that one's limit."""
        held = [rule for rule, key in rules.items() if allowed[rule].get(key, 0) == now]
        if len(held) == 1 and all(allowed[rule].get(key, 0) < now for rule, key in rules.items() if rule != held[0]):
            at_limit[held[0]] += 1

    for record in result.records:
        now = record.cycle
        limits = timing[max(now - PIPELINE, 0)]

        if previous_reset and not record.core_reset:
            unknown = True
            quiet_from = now
        if previous_ack and not record.host_ack:
            unknown = True
            quiet_from = now - 1
        previous_reset = record.core_reset
        previous_ack = record.host_ack
        if now in refreshes:
            if open_row or unknown:
                problems.append(f"{now}: refresh with a bank open")
            last_refresh = now
            refresh_end = now + timing[now]["tRFC"]

        commands = []
        if record.row is not None:
            commands.append(("row", record.row))
        if record.column is not None:
            commands.append(("column", record.column))
        if commands and record.host_ack:
            problems.append(f"{now}: command while host_mode_ack is high")
        if commands and refresh_end is not None and now < refresh_end:
            problems.append(f"{now}: command {now - last_refresh} cycles after the refresh of cycle {last_refresh}, "
                            f"tRFC is {refresh_end - last_refresh}")
        for bus, command in commands:
            def fail(text: str) -> None:
                problems.append(f"{now}: {text}")

            if bus == "row" and command.kind == km.ROW_PREA:
                if quiet_from is not None and now - PIPELINE - quiet_from < limits["recovery"]:
                    fail(f"PREA {now - PIPELINE - quiet_from} cycles into recovery, needs {limits['recovery']}")
                for bank in range(km.BANKS):
                    if any(pending(rule, bank, now) for rule in ("tRAS", "tRTP", "tWR")):
                        fail(f"PREA with bank {bank} timing pending")
                    start("tRP", bank, now + limits["tRP"])
                open_row.clear()
                unknown = False
                quiet_from = None
                continue
            if unknown:
                fail("command before the recovery PREA")
                continue
            bank = command.bank
            group = bank // km.BANKS_PER_GROUP
            if bus == "row" and command.kind == km.ROW_ACT:
                if bank in open_row:
                    fail(f"ACT to open bank {bank}")
                rules = {"tRP": bank, "tRC": bank, "tRRD": 0}
                for rule, key in rules.items():
                    if pending(rule, key, now):
                        fail(rule)
                count_limit(rules, now)
                open_row[bank] = command.row
                for rule, key in (("tRC", bank), ("tRRD", 0), ("tRAS", bank), ("tRCD", bank)):
                    start(rule, key, now + limits[rule])
            elif bus == "row":
                if bank not in open_row:
                    fail(f"PRE to closed bank {bank}")
                rules = {"tRAS": bank, "tRTP": bank, "tWR": bank}
                for rule, key in rules.items():
                    if pending(rule, key, now):
                        fail(rule)
                count_limit(rules, now)
                open_row.pop(bank, None)
                start("tRP", bank, now + limits["tRP"])
            else:
                if bank not in open_row:
                    fail(f"column command to closed bank {bank}")
                bus_key = "WR" if command.write else "RD"
                for rule, key in (("tRCD", bank), ("tCCD_L", group), ("tCCD_S", bus_key)):
                    if pending(rule, key, now):
                        fail(rule)
                start("tCCD_L", group, now + limits["tCCD_L"])
                start("tCCD_S", bus_key, now + limits["tCCD_S"])
                if command.write:
                    start("tWR", bank, now + limits["WL"] + 4 + limits["tWR"])
                else:
                    start("tRTP", bank, now + limits["tRTP"])
    return problems, at_limit


def run_case(name: str, buffers: int = 4, revision: Optional[str] = None):
    return make_cases.build(name, buffers, revision)


def hang_findings(case, result: km.RunResult, key: str) -> list[tuple[bool, str]]:
    """The hang of one inplace part: no command and no beat for HANG_CYCLES before the
    core reset while jobs wait on buffer 0, in the state of the protocol model's trace,
    then the recovery PREA and traffic again."""
    start, last, reset_at, release = case.notes[key]
    acting = reset_at + km.RESET_STAGES + 1
    busy = [r.cycle for r in result.records[start:acting] if r.row or r.column or any(r.operand) or any(r.result)]
    quiet = acting - busy[-1] - 1 if busy else 0
    columns = [r.cycle for r in result.records[start:acting] if r.column]
    findings = [(quiet >= make_cases.HANG_CYCLES and len(columns) >= km.BURSTS_PER_ROW,
                 f"inplace {key}: {len(columns)} column commands, then {quiet} cycles without a command or beat "
                 f"before the core reset of cycle {reset_at}")]

    held = make_cases.run(case.trial(), reset_at - 1).model.top
    owners = [slot.owner.direction if slot.owner is not None else None for slot in held.slots[0]]
    group = [job.direction for job in held.group_queues[0]]
    waiting = [job.direction for job in held.reservation_queues[km.RESULT]]
    if key == "nosplit":
        state = owners == [km.READ, km.READ] and waiting[:1] == [km.RESULT]
        text = "R0 and R2 hold both slots of buffer 0, W1 waits for one"
    else:
        head = held.queue.head
        state = (owners == [km.READ, None] and group == [km.READ] * 4 and not waiting
                 and head is not None and (head >> 62) & 1 == km.RESULT)
        text = "R0 holds the read slot, R1 to R4 fill the group queue, W5 waits at the head of the descriptor queue"
    findings.append((state, f"inplace {key}: {text} (slots {owners}, group queue {group}, result reservations {waiting})"))

    prea = release + km.RESET_STAGES + km.RESET_RECOVERY + PIPELINE
    record = result.records[prea]
    resumed = [r.cycle for r in result.records[prea + 1:] if r.column]
    findings.append((record.row is not None and record.row.kind == km.ROW_PREA and bool(resumed),
                     f"inplace {key}: recovery PREA at the pins in cycle {prea}, next column command in cycle "
                     f"{resumed[0] if resumed else None}"))
    return findings


def unwritten_findings(case, result: km.RunResult) -> list[tuple[bool, str]]:
    """The host periods after the last core reset of core_reset, before the timings are
    written again: every PREA and host_mode_ack edge from the release to the first ACT,
    with the recovery and tRP of the reset values rather than the device's."""
    _, high = case.notes["unwritten_reset"]
    first_request, first_release, second_request, second_release = case.notes["unwritten_hosts"]
    registers = timing_by_cycle(result)
    device = timing_by_cycle(result, device=True)[first_release]
    reset = decode(km.REGISTER_RESET)
    recovery, precharge = reset["recovery"], reset["tRP"]
    findings = [(registers[first_release] == registers[second_release] == reset
                 and device["recovery"] != recovery and device["tRP"] != precharge,
                 f"core_reset: registers at their reset values through both host periods (recovery "
                 f"{registers[first_release]['recovery']}, tRP {registers[first_release]['tRP']}), device "
                 f"{device['recovery']} and {device['tRP']}")]

    # A request falls at the pin in cycle r, is registered in r + 1 and ends host mode there
    prea = high + km.RESET_STAGES + km.RESET_RECOVERY + PIPELINE
    second_prea = second_request + 1 + PIPELINE
    expected = [
        (prea, "PREA"), (prea + km.RESET_PRECHARGE, "ack 1"),
        (first_release + 2, "ack 0"), (first_release + 1 + recovery + PIPELINE, "PREA"),
        (second_prea, "PREA"), (second_prea + precharge, "ack 1"),
        (second_release + 2, "ack 0"), (second_release + 1 + recovery + PIPELINE, "PREA"),
    ]
    seen = []
    previous = False
    for record in result.records[high:]:
        if record.column is not None or (record.row is not None and record.row.kind != km.ROW_PREA):
            break
        if record.row is not None:
            seen.append((record.cycle, "PREA"))
        if record.host_ack != previous:
            seen.append((record.cycle, f"ack {int(record.host_ack)}"))
        previous = record.host_ack
    findings.append((first_request < prea and seen == expected,
                     f"core_reset: from the release of cycle {high} to the first ACT {seen}, expected {expected}"))
    return findings


def lead4_findings(case, result: km.RunResult) -> list[tuple[bool, str]]:
    """The inplace part with reads four ahead: every row moves, complete result rows pass
    waiting reads, and a result row never passes a read of its own row."""
    start, last = case.notes["lead4"]
    end = case.notes["lead5"][0]
    log = result.model.top.log
    jobs = {entry[2].token: entry[2] for entry in log if entry[1] == "dispatch" and start <= entry[0] < end}
    activates = [entry for entry in log if entry[1] == "row" and entry[2].kind == km.ROW_ACT and start <= entry[0] < end]
    columns = [entry for entry in log if entry[1] == "column" and start <= entry[0] < end]
    promoted = [entry[2].token for entry in log if entry[1] == "promote" and start <= entry[0] < end]
    findings = [(len(jobs) == 22 and len(activates) == 22 and len(columns) == 22 * km.BURSTS_PER_ROW,
                 f"inplace lead4: {len(jobs)} jobs, {len(activates)} ACT and {len(columns)} column commands")]
    findings.append((len(promoted) > 0 and all(jobs[token].direction == km.RESULT for token in promoted),
                     f"inplace lead4: {len(promoted)} result rows passed waiting reads"))

    # The last six jobs: R0 and R1 of one row, the result to that row, then two more
    tail = sorted(jobs)[-6:]
    first_read, second_read, result_job = tail[0], tail[1], tail[2]
    first_column = {}
    for entry in columns:
        first_column.setdefault(entry[2].token, entry[0])
    same = jobs[first_read].row == jobs[second_read].row == jobs[result_job].row
    ordered = first_column[first_read] < first_column[second_read] < first_column[result_job]
    reserved = next(entry[0] for entry in log if entry[1] == "reserve" and entry[2].token == second_read)
    held = make_cases.run(case.trial(), reserved - 1).model.top
    queue = [job.token for job in held.group_queues[0]]
    waiting = next((job for job in held.group_queues[0] if job.token == result_job), None)
    complete = (waiting is not None and waiting.slot is not None
                and all(held.slots[waiting.buffer][waiting.slot].done_in))
    findings.append((same and ordered and queue[:1] == [second_read] and complete and result_job not in promoted,
                     f"inplace lead4: a complete result row waits behind a read of its row (rows "
                     f"{[jobs[t].row for t in tail[:3]]}, first columns {[first_column.get(t) for t in tail[:3]]}, "
                     f"group queue {queue} before the read's slot, result complete {complete})"))
    return findings


def timing_write_findings(case, result: km.RunResult, records: Optional[list] = None) -> list[tuple[bool, str]]:
    """The host periods of config_short's last part. host_mode_ack rises tRP after the PREA at the
    pins, with the tRP in force in the cycle that decides the rise, and holds through a TIMING0
    write that raises tRP until two cycles after the request falls at the pin."""
    records = records or result.records
    timing = timing_by_cycle(result)
    findings = []
    for name in ("raised", "early"):
        request, early, ack_rise, write_at, release = case.notes[name]
        prea = request + 1 + PIPELINE
        high = [r.cycle for r in records[request:release + 8] if r.host_ack]
        rise_trp = timing[ack_rise - 1]["tRP"]
        raised = timing[write_at + 2]["tRP"]
        held = high == list(range(ack_rise, release + 2))
        ok = held and ack_rise == prea + rise_trp and raised > rise_trp and write_at + 2 < prea + raised
        if name == "early":
            ok = ok and early is not None and timing[request + 1]["tRP"] < rise_trp
        span = f"{high[0]} to {high[-1]}" if high else "never"
        findings.append((ok, f"{case.name} {name} host period: host_mode_ack high from cycle {span} ({len(high)} "
                         f"cycles), PREA at the pins in cycle {prea}, rise with tRP {rise_trp} of its cycle (tRP "
                         f"at the request {timing[request + 1]['tRP']}), tRP {raised} from cycle {write_at + 2}, "
                         f"request low from cycle {release}"))
    return findings


BUSY_PORT_RESETS = ("ports_reset", "ports_host_reset", "ports_rise_reset")


def busy_port_probes(case) -> dict:
    """For each reset of core_reset's last part: its cycle, its release, its first cycle of core
    reset and the record of that cycle in a run of the same stimulus without that reset."""
    probes = {}
    for key in BUSY_PORT_RESETS:
        notes = case.notes[key]
        reset_at, release = notes[:2] if key == "ports_reset" else notes[2:4]
        first = reset_at + km.RESET_STAGES
        kept = [r for r in case.records if not (r.kind == km.KIND_CORE_RESET and r.cycle in (reset_at, release))]
        trial = make_cases.Case(case.name, case.seed, case.buffers, kept, revision=case.revision)
        probes[key] = (reset_at, release, first, make_cases.run(trial, first + 1).records[first])
    return probes


def busy_port_findings(probes: dict, records: list) -> list[tuple[bool, str]]:
    """The resets of core_reset's last part. Without the reset, its first cycle would see the ports
    named for it move, and with the reset every port is closed in that cycle."""
    findings = []
    for key in BUSY_PORT_RESETS:
        reset_at, release, first, probe = probes[key]
        record = records[first]
        closed = (not record.row and not record.column and not record.host_ack and not record.desc_accepted
                  and not any(record.operand) and not any(record.result)
                  and not any(record.operand_valid) and not any(record.result_ready))
        if key == "ports_reset":
            busy = (make_cases.ports_busy(probe) and probe.desc_accepted and all(probe.operand_valid)
                    and all(probe.result_ready))
            accepted = [r.cycle for r in records[first:] if r.desc_accepted]
            taken = bool(accepted) and accepted[0] == release + km.RESET_STAGES + 1
            findings.append((busy and closed and taken,
                             f"core_reset: without the reset of cycle {reset_at}, cycle {first} would move operand "
                             f"beats {probe.operand} and result beats {probe.result}, have a row command and a "
                             f"{'WR' if probe.column and probe.column.write else 'RD'} at the pins and take the "
                             f"descriptor offered; with it every port is closed there ({closed}), and the "
                             f"descriptor is taken in cycle {accepted[0] if accepted else None}"))
        else:
            before = records[first - 1].host_ack
            rising = key == "ports_rise_reset"
            findings.append((probe.host_ack and before != rising and closed,
                             f"core_reset: without the reset of cycle {reset_at}, host_mode_ack would be high in "
                             f"cycle {first} ({'its rise' if rising else 'the host owns the DRAM'}); with it the "
                             f"ack is {int(record.host_ack)} there and {int(before)} in the cycle before"))
    return findings


def host_requests(result: km.RunResult) -> list[int]:
    level = 0
    rises = []
    for record in result.stimulus:
        if record.kind == km.KIND_HOST_REQUEST:
            if record.value and not level:
                rises.append(record.cycle)
            level = record.value
    return rises


# Stream handshakes and the error log, from the records of streams.hex and log.hex

WRCK_CYCLES = 2 * km.BENCH_WRCK_HALF_PS // km.BENCH_CLK_PS
RESET_DROP = 200        # cycles after a reset record in which an unread entry may be lost to it


def stimulus_levels(stimulus: list, kind: int, pc: int = 0) -> list[tuple[int, int]]:
    """(cycle, level) of one stimulus input, low until a record sets it."""
    return [(0, 0)] + [(r.cycle, r.value & 1) for r in stimulus if r.kind == kind and r.pc == pc]


def level_at(changes: list[tuple[int, int]], cycle: int) -> int:
    level = 0
    for start, value in changes:
        if start > cycle:
            break
        level = value
    return level


def stream_problems(stimulus: list, records: list[int], summary: list[int], end_cycle: int) -> list[str]:
    """The handshakes of streams.hex against the stimulus and summary.hex: a beat moves
    exactly when valid and ready are both high, no port takes a transfer while its logic
    is in reset, and the beats add up to the counts."""
    problems = []
    changes = collections.defaultdict(list)
    for value in records:
        cycle, kind, pc, level = value >> 32, value >> 24 & 0xFF, value >> 16 & 0xFF, value & 0xFFFF
        changes[(kind, pc)].append((cycle, level))
    kinds = (km.STREAM_OPERAND_VALID, km.STREAM_OPERAND_MOVED, km.STREAM_RESULT_READY, km.STREAM_RESULT_TAKEN)
    for key in [(kind, pc) for kind in kinds for pc in range(km.PARTITIONS)]:
        if not changes[key] or changes[key][0][0] != km.STREAMS_FROM:
            problems.append(f"streams.hex: kind {key[0]} of pc{key[1]} has no level in cycle {km.STREAMS_FROM}")
    if problems:
        return problems

    rst_n = stimulus_levels(stimulus, km.KIND_CORE_RESET)
    moved = [0] * km.PARTITIONS
    taken = [0] * km.PARTITIONS
    for pc in range(km.PARTITIONS):
        ready = stimulus_levels(stimulus, km.KIND_OPERAND_READY, pc)
        valid = stimulus_levels(stimulus, km.KIND_RESULT_VALID, pc)
        streams = [iter(changes[(kind, pc)] + [(end_cycle + 1, 0)]) for kind in kinds]
        current = [next(stream) for stream in streams]
        upcoming = [next(stream) for stream in streams]
        inputs = [iter(ready[1:] + [(end_cycle + 1, 0)]), iter(valid[1:] + [(end_cycle + 1, 0)]),
                  iter(rst_n[1:] + [(end_cycle + 1, 0)])]
        levels = [0, 0, 0]
        pending = [next(stream) for stream in inputs]
        # rst_n in this cycle and the five before it. The ports are closed from the first cycle of
        # core reset to the cycle after its last, four and five cycles after rst_n.
        resets = collections.deque([1] * (km.RESET_STAGES + 2), maxlen=km.RESET_STAGES + 2)
        for cycle in range(km.STREAMS_FROM - km.RESET_STAGES - 1, end_cycle + 1):
            for index, stream in enumerate(inputs):
                while pending[index][0] <= cycle:
                    levels[index] = pending[index][1]
                    pending[index] = next(stream)
            resets.appendleft(levels[2])
            if cycle < km.STREAMS_FROM:
                continue
            for index, stream in enumerate(streams):
                while upcoming[index][0] <= cycle:
                    current[index] = upcoming[index]
                    upcoming[index] = next(stream)
            op_valid, op_moved, res_ready, res_taken = (entry[1] for entry in current)
            ports_reset = not resets[-1] or not resets[-2]
            if op_moved != (op_valid and levels[0]) or res_taken != (res_ready and levels[1]):
                problems.append(f"cycle {cycle} pc{pc}: operand valid {op_valid} ready {levels[0]} moved {op_moved}, "
                                f"result ready {res_ready} valid {levels[1]} taken {res_taken}")
            if ports_reset and (op_valid or res_ready):
                problems.append(f"cycle {cycle} pc{pc}: a stream port is open in reset")
            moved[pc] += op_moved
            taken[pc] += res_taken
            if len(problems) > 3:
                return problems
    if moved + taken != summary[:2 * km.PARTITIONS]:
        problems.append(f"streams.hex moves {moved} operand and takes {taken} result beats, "
                        f"summary.hex gives {summary[:2 * km.PARTITIONS]}")
    return problems


def parse_operands(lines: list[str]) -> list[tuple[int, int, tuple]]:
    records = []
    for line in lines[:-1]:
        value = int(line, 16)
        checksums = tuple(value >> (32 * pc) & 0xFFFFFFFF for pc in range(km.PARTITIONS))
        records.append((value >> 136, value >> 128 & 0xFF, checksums))
    return records


def operand_problems(result: km.RunResult, records: list[tuple[int, int, tuple]], summary: list[int],
                     in_place: Optional[list] = None,
                     uncorrectable: Optional[list] = None) -> tuple[list[str], collections.Counter]:
    """operands.hex against data replayed from the stimulus, the pin trace and the jobs
    in dispatch order: the DRAM words that WR bursts store (result beat 32 j + i of the
    j-th result job since core reset), the injections, and RS(36,32) decoding of every
    RD beat. A retired read must give zero beats. Also counts the read beats by their
    source, lists in in_place the (cycle, pc, key) of operand beats that a result wrote,
    and in uncorrectable the (cycle, group) of read beats that some pc cannot correct."""
    problems = []
    sources = collections.Counter()
    timing = timing_by_cycle(result)
    resets = {record.cycle for record in result.records if record.core_reset}
    injections = collections.defaultdict(list)
    for record in result.stimulus:
        if record.kind == km.KIND_ERROR:
            injections[record.cycle].append((record.pc, record.value))
    dispatched = collections.defaultdict(list)
    for cycle, kind, *rest in result.model.top.log:
        if kind == "dispatch" and cycle not in resets:
            dispatched[cycle].append(rest[0])

    words = [dict() for _ in range(km.PARTITIONS)]
    undefined = set()
    results_written = set()
    open_rows = [0] * km.BANKS
    reads = collections.defaultdict(list)
    writes = collections.defaultdict(list)
    jobs = {km.READ: [], km.RESULT: []}
    columns = {}
    read_beats = {}
    delivered = [[] for _ in range(km.PARTITIONS)]
    moved = {cycle: (mask, checksums) for cycle, mask, checksums in records}
    commands = {value >> 32: value & 0xFFFFFFFF for value in (int(line, 16) for line in result.command_lines()[:-1])}

    def stored(pc: int, key: tuple) -> int:
        return words[pc].get(key, rs_code.encode(km.dram_initial(pc, *key)))

    for cycle in range(result.end_cycle + 1):
        # Injections, then read beats, then write beats of the cycle
        for pc, value in injections.get(cycle, []):
            key = (km.field(value, 47, 4), km.field(value, 33, 14), km.field(value, 28, 5))
            words[pc][key] = rs_code.inject(stored(pc, key), {km.field(value, 22, 6): km.field(value, 8, 8)})
            words[pc][key] = rs_code.inject(words[pc][key], {km.field(value, 16, 6): km.field(value, 0, 8)})
        for job, beat, key in reads.pop(cycle, []):
            decoded = [rs_code.decode(stored(pc, key)) for pc in range(km.PARTITIONS)]
            kinds = ["uncorrectable" if entry.uncorrectable else "corrected" if entry.corrected else
                     "result" if key in results_written else "initial" for entry in decoded]
            read_beats[(job.token, beat)] = ([entry.data for entry in decoded], kinds)
            sources.update(kinds)
            if uncorrectable is not None and "uncorrectable" in kinds:
                uncorrectable.append((cycle, key[0] // km.BANKS_PER_GROUP))
        for key, data, cut in writes.pop(cycle, []):
            for pc in range(km.PARTITIONS):
                words[pc][key] = rs_code.encode(data[pc])
            if cut:
                undefined.add(key)
            else:
                undefined.discard(key)
                results_written.add(key)

        # Commands at the pins
        command = commands.get(cycle, 0)
        if command >> 31 & 1 and command >> 29 & 3 == km.ROW_ACT:
            open_rows[command >> 25 & 15] = command >> 11 & 0x3FFF
        if command >> 10 & 1:
            bank, burst, write = command >> 5 & 15, command >> 2 & 7, command >> 9 & 1
            limits = timing[cycle - PIPELINE]
            candidates = [job for job in jobs[write] if not job.discard and job.bank_address == bank
                          and columns.get(job.token, 0) < km.BURSTS_PER_ROW]
            if not candidates or open_rows[bank] != candidates[0].row:
                problems.append(f"cycle {cycle}: {'WR' if write else 'RD'} to bank {bank} matches no job")
                return problems, sources
            job = candidates[0]
            columns[job.token] = columns.get(job.token, 0) + 1
            for k in range(km.BEATS_PER_BURST):
                beat = km.BEATS_PER_BURST * burst + k
                key = (bank, job.row, beat)
                if write:
                    index = km.BEATS_PER_ROW * jobs[km.RESULT].index(job) + beat
                    data = [km.result_beat(pc, index) for pc in range(km.PARTITIONS)]
                    writes[cycle + limits["WL"] + k].append([key, data, False])
                else:
                    reads[cycle + limits["RL"] + k].append((job, beat, key))
        for job in dispatched.get(cycle, []):
            jobs[job.direction].append(job)

        # Operand beats that move, in the order of the read jobs
        if cycle in moved:
            mask, checksums = moved[cycle]
            for pc in range(km.PARTITIONS):
                if not mask >> pc & 1:
                    continue
                number = len(delivered[pc])
                row, beat = divmod(number, km.BEATS_PER_ROW)
                job = jobs[km.READ][row] if row < len(jobs[km.READ]) else None
                if job is None:
                    problems.append(f"cycle {cycle} pc{pc}: operand beat {number} with no read job")
                elif job.discard:
                    expected = km.beat_checksum(0)
                    sources["retired"] += 1
                elif (job.token, beat) not in read_beats:
                    problems.append(f"cycle {cycle} pc{pc}: beat {beat} of bank {job.bank_address} row {job.row} "
                                    f"moves before the DRAM returned it")
                else:
                    data, kinds = read_beats[(job.token, beat)]
                    expected = km.beat_checksum(data[pc])
                    if in_place is not None and kinds[pc] == "result":
                        in_place.append((cycle, pc, (job.bank_address, job.row, beat)))
                    if (job.bank_address, job.row, beat) in undefined:
                        problems.append(f"cycle {cycle} pc{pc}: beat of a write that core reset cut short")
                if not problems and checksums[pc] != expected:
                    problems.append(f"cycle {cycle} pc{pc}: bank {job.bank_address} row {job.row} beat {beat}"
                                    f"{' (retired)' if job.discard else ''}: operands.hex {checksums[pc]:08x}, "
                                    f"replay {expected:08x}")
                delivered[pc].append(cycle)
                if problems:
                    return problems, sources

        # Core reset loses the jobs, the reads in flight and the rest of the write bursts
        if cycle in resets:
            jobs = {km.READ: [], km.RESULT: []}
            reads.clear()
            for pending in writes.values():
                for write in pending:
                    write[2] = True
            delivered = [[] for _ in range(km.PARTITIONS)]
    counts = [sum(mask >> pc & 1 for _, mask, _ in records) for pc in range(km.PARTITIONS)]
    if counts != summary[:km.PARTITIONS]:
        problems.append(f"operands.hex moves {counts} operand beats, summary.hex gives {summary[:km.PARTITIONS]}")
    return problems, sources


def log_problems(stimulus: list, records: list[tuple[int, int, int, int]]) -> list[str]:
    """log.hex against itself and the stimulus: one record for each LOG_READ, captures in
    order; a read returns the oldest unread entry, each entry at most once, and passes
    over entries only after a reset; a read finds the log empty only while its oldest
    entry may still be crossing; the overflow bit is set only after a report was lost
    and not cleared since."""
    problems = []
    requests = [r.cycle for r in stimulus if r.kind == km.KIND_LOG_READ]
    resets = [r.cycle for r in stimulus if r.kind in (km.KIND_CORE_RESET, km.KIND_WRCK_RESET) and not r.value & 1]
    reads = [(cycle, flags, value) for cycle, kind, flags, value in records if kind == km.LOG_READ_VALUE]
    if len(reads) != len(requests):
        return [f"log.hex has {len(reads)} reads for {len(requests)} LOG_READ records"]
    for request, (capture, _, _) in zip(requests, reads):
        if capture < request:
            problems.append(f"the LOG_READ of cycle {request} captures in cycle {capture}")
    if [read[0] for read in reads] != sorted(read[0] for read in reads):
        problems.append("log.hex reads out of cycle order")

    def dropped(written: int, capture: int) -> bool:
        return any(written < reset + RESET_DROP and reset < capture for reset in resets)

    entries = collections.deque((cycle, value) for cycle, kind, _, value in records if kind == km.LOG_WRITTEN)
    waiting = collections.deque()
    flag = [(cycle + 1, 1) for cycle, kind, flags, _ in records if kind == km.LOG_LOST and flags]
    flag += [(cycle + 1, 0) for cycle, kind, _, _ in records if kind == km.LOG_FLAG_CLEARED]
    flag.sort()
    for capture, compared, value in reads:
        while entries and entries[0][0] < capture:
            waiting.append(entries.popleft())
        valid = value >> 47 & 1
        entry = value & (1 << 46) - 1
        if valid:
            while waiting and waiting[0][1] != entry:
                written, skipped = waiting.popleft()
                if not dropped(written, capture):
                    problems.append(f"the read captured in cycle {capture} passes over the entry {skipped:012x} "
                                    f"written in cycle {written}")
            if not waiting:
                problems.append(f"the read captured in cycle {capture} returns {entry:012x}, which is not waiting")
                continue
            written, _ = waiting.popleft()
            if capture - written <= WRCK_CYCLES:
                problems.append(f"the read captured in cycle {capture} returns the entry written in cycle "
                                f"{written}, before its pointer can cross")
        elif compared:
            while waiting and dropped(waiting[0][0], capture):
                waiting.popleft()
            if waiting and capture - waiting[0][0] > 4 * WRCK_CYCLES:
                problems.append(f"the read captured in cycle {capture} finds the log empty, but the entry "
                                f"written in cycle {waiting[0][0]} waits")
        if compared:
            seen = {level_at(flag, cycle) for cycle in range(capture - 4 * WRCK_CYCLES, capture - WRCK_CYCLES)}
            if len(seen) == 1 and (value >> 46 & 1) not in seen:
                problems.append(f"the read captured in cycle {capture} shows overflow {value >> 46 & 1}, "
                                f"the flag was {seen.pop()}")
            if value >> 46 & 1 and not any(start < capture and level for start, level in flag):
                problems.append(f"the read captured in cycle {capture} shows overflow with no report lost")
        if len(problems) > 3:
            break
    return problems


def log_fill_problems(records: list[tuple[int, int, int, int]], part: tuple) -> tuple[list[str], str]:
    """The last part of error_log from its log.hex records: the log fills before the first
    read, at least one report is lost, the reads take every entry with the overflow bit
    and then find the log empty with that bit alone, and after ERROR_CLEAR the next entry
    is read with the bit clear."""
    start, first_read, reads, clear_at = part
    records = [record for record in records if record[0] >= start]
    captures = [record for record in records if record[1] == km.LOG_READ_VALUE and record[0] >= first_read]
    if len(captures) != reads + 1:
        return [f"{len(captures)} reads in the part, the case makes {reads + 1}"], "no figures"
    before, last = captures[:reads], captures[-1][3]
    first_capture = captures[0][0]
    filled = [cycle for cycle, kind, _, _ in records if kind == km.LOG_WRITTEN and cycle < first_capture]
    full_at = filled[km.LOG_ENTRIES - 1] if len(filled) >= km.LOG_ENTRIES else None
    losses = [(cycle, bin(sources).count("1")) for cycle, kind, flag, sources in records
              if kind == km.LOG_LOST and flag and cycle < first_capture]
    lost = sum(count for _, count in losses)
    lost_full = sum(count for cycle, count in losses if full_at is not None and cycle > full_at)
    written = [value for cycle, kind, _, value in records if kind == km.LOG_WRITTEN and cycle < clear_at]
    entries = [value & (1 << 46) - 1 for _, _, _, value in before if value >> 47]
    overflow = [value >> 46 & 1 for _, _, compared, value in before if compared]
    cleared = [cycle for cycle, kind, _, cause in records
               if kind == km.LOG_FLAG_CLEARED and cause == km.CLEARED_BY_PACKET and cycle >= clear_at]
    after_clear = [value for cycle, kind, _, value in records if kind == km.LOG_WRITTEN and cycle > clear_at]

    problems = []
    if len(filled) != km.LOG_ENTRIES:
        problems.append(f"{len(filled)} entries written before the first read, the log holds {km.LOG_ENTRIES}")
    if not lost:
        problems.append("no report lost")
    if entries != written:
        problems.append(f"{len(entries)} entries read of {len(written)} written before ERROR_CLEAR")
    if before[-1][3] != 1 << 46:
        problems.append(f"the last read before ERROR_CLEAR returns {before[-1][3]:012x}, not the overflow bit alone")
    if len(overflow) != reads or not all(overflow):
        problems.append(f"the overflow bit is 1 in {sum(overflow)} of {reads} reads before ERROR_CLEAR")
    expected = 1 << 47 | after_clear[0] if after_clear else None
    if not cleared or last != expected:
        problems.append(f"after ERROR_CLEAR (flag cleared in cycles {cleared}) the read returns {last:012x}, "
                        f"expected {expected or 0:012x}")
    figures = (f"{len(filled)} entries written before the first read, the log full in cycle {full_at}, {lost} reports "
               f"lost ({lost - lost_full} before the log was full), {len(entries)} entries and one empty read with "
               f"overflow 1 in {sum(overflow)} of {reads}, then overflow {last >> 46 & 1} on the entry written "
               f"after ERROR_CLEAR")
    return problems, figures


# The exclusion revision, from the pins and the replayed read beats

ALL_GROUPS = (1 << km.GROUPS) - 1


def enable_by_cycle(result: km.RunResult) -> list[int]:
    """GROUP_ENABLE in force in each cycle, from the packets accepted at the pins."""
    words = accepted_words(result)
    enable = km.REGISTER_RESET[km.GROUP_ENABLE]
    pending = []
    table = []
    for record in result.records:
        now = record.cycle
        for entry in [p for p in pending if p[0] == now]:
            enable = entry[1]
        pending = [p for p in pending if p[0] > now]
        table.append(enable)
        word = words.get(now)
        if word is not None and word >> 63 and (word >> 32) & 0xFF == km.GROUP_ENABLE:
            pending.append((now + 2, word & ALL_GROUPS))
        if record.core_reset:
            enable = km.REGISTER_RESET[km.GROUP_ENABLE]
            pending = []
    return table


def exclusion_by_cycle(result: km.RunResult, uncorrectable: list[tuple[int, int]]) -> list[int]:
    """The four exclusion bits in each cycle. An uncorrectable beat at dram_rdata in cycle x is
    reported in x + 5 unless core reset comes in between, and sets its group's bit from the
    cycle after the report. An EXCLUSION_CLEAR accepted in cycle t clears its bits at the end of
    t + 1 unless a report sets them in that cycle, and core reset clears every bit."""
    resets = {record.cycle for record in result.records if record.core_reset}
    sets = collections.defaultdict(int)
    for read, group in uncorrectable:
        report = read + km.REPORT_DELAY
        if not any(cycle in resets for cycle in range(read, report)):
            sets[report] |= 1 << group
    clears = collections.defaultdict(int)
    for cycle, word in accepted_words(result).items():
        if word >> 63 and (word >> 32) & 0xFF == km.EXCLUSION_CLEAR:
            clears[cycle + 1] |= word & ALL_GROUPS
    bits = 0
    table = []
    for record in result.records:
        table.append(bits)
        bits = sets[record.cycle] | (bits & ~clears[record.cycle])
        if record.core_reset:
            bits = 0
    return table


def exclusion_problems(result: km.RunResult, lines: list[str], uncorrectable: list[tuple[int, int]],
                       dispatches: list) -> list[str]:
    """exclusion.hex against the bits replayed from the pins, in every cycle from 5 to the end,
    and the retire decision of every dispatch against GROUP_ENABLE and those bits."""
    problems = []
    bits = exclusion_by_cycle(result, uncorrectable)
    records = [(int(line, 16) >> 32, int(line, 16) & 0xFFFFFFFF) for line in lines[:-1]]
    if not records or records[0][0] != km.STREAMS_FROM:
        return [f"exclusion.hex does not start in cycle {km.STREAMS_FROM}"]
    level = None
    changes = iter(records + [(result.end_cycle + 1, None)])
    upcoming = next(changes)
    for cycle in range(km.STREAMS_FROM, result.end_cycle + 1):
        while upcoming[0] <= cycle:
            level = upcoming[1]
            upcoming = next(changes)
        if level != bits[cycle]:
            problems.append(f"cycle {cycle}: exclusion.hex gives {level:04b}, the replay {bits[cycle]:04b}")
            break

    enables = enable_by_cycle(result)
    resets = {record.cycle for record in result.records if record.core_reset}
    for cycle, group, discard, *_ in dispatches:
        if cycle in resets:
            continue
        admitted = (enables[cycle] & ~bits[cycle]) >> group & 1
        if discard == bool(admitted):
            problems.append(f"cycle {cycle}: a descriptor of group {group} {'retired' if discard else 'dispatched'} "
                            f"with GROUP_ENABLE {enables[cycle]:04b} and exclusion {bits[cycle]:04b}")
            break
    return problems


def parse_dispatches(lines: list[str]) -> list[tuple[int, int, bool, int, int, int]]:
    """dispatch.hex as (cycle, group, retired, direction, bank, row)."""
    records = []
    for line in lines[:-1]:
        value = int(line, 16)
        bank = value >> 14 & 15
        records.append((value >> 32, bank >> 2, bool(value >> 19 & 1), value >> 18 & 1, bank, value & 0x3FFF))
    return records


def dispatch_problems(result: km.RunResult, dispatches: list) -> list[str]:
    """dispatch.hex against the descriptors accepted at the pins. Each dispatch takes the oldest
    descriptor accepted before its cycle, core reset drops those still waiting, and by the end
    cycle every descriptor has been dispatched."""
    words = accepted_words(result)
    by_cycle = collections.defaultdict(list)
    for dispatch in dispatches:
        by_cycle[dispatch[0]].append(dispatch)
    if any(len(found) > 1 for found in by_cycle.values()):
        return ["dispatch.hex has two dispatches in one cycle"]
    waiting = collections.deque()
    for record in result.records:
        now = record.cycle
        if record.core_reset:
            if by_cycle.get(now):
                return [f"cycle {now}: dispatch.hex dispatches in a cycle of core reset"]
            waiting.clear()
            continue
        for cycle, _, _, direction, bank, row in by_cycle.get(now, []):
            if not waiting:
                return [f"cycle {cycle}: dispatch.hex dispatches bank {bank} row {row:#06x}, but no descriptor waits"]
            word = waiting.popleft()
            if (word >> 62 & 1, word >> 16 & 15, word & 0x3FFF) != (direction, bank, row):
                return [f"cycle {cycle}: dispatch.hex dispatches bank {bank} row {row:#06x}, the oldest descriptor "
                        f"is bank {word >> 16 & 15} row {word & 0x3FFF:#06x}"]
        word = words.get(now)
        if word is not None and not word >> 63:
            waiting.append(word)
    if waiting:
        return [f"{len(waiting)} descriptors never dispatched"]
    if any(cycle >= len(result.records) for cycle in by_cycle):
        return ["dispatch.hex has dispatches after the end cycle"]
    return []


def parse_log(lines: list[str]) -> list[tuple[int, int, int, int]]:
    values = [int(line, 16) for line in lines[:-1]]
    return [(value >> 64, value >> 56 & 0xFF, value >> 48 & 0xFF, value & (1 << 48) - 1) for value in values]


def exclusion_findings(results: dict, uncorrectable: dict) -> list[tuple[bool, str]]:
    """The revision's cases: exclusion.hex and every retire decision against the bits replayed from
    the pins, the base cases that keep the base's files, and what each of the revision's own
    cases is for."""
    findings = []
    bits = {}
    for name, (case, result) in results.items():
        bits[name] = exclusion_by_cycle(result, uncorrectable[name])
        dispatches = parse_dispatches(result.dispatch_lines())
        problems = (dispatch_problems(result, dispatches)
                    + exclusion_problems(result, result.exclusion_lines(), uncorrectable[name], dispatches))
        rises = sum(1 for before, after in zip(bits[name], bits[name][1:]) if after & ~before)
        retired = sum(1 for dispatch in dispatches if dispatch[2])
        findings.append((not problems, f"{name}: exclusion.hex and the {len(dispatches)} dispatches of dispatch.hex "
                         f"({retired} retired) follow the descriptors accepted and the bits replayed from the pins "
                         f"({rises} bits set{': ' + problems[0] if problems else ''})"))

    # The same checks on bad inputs: a bit set one cycle late, a set missing, a retired
    # descriptor marked as run, a dispatch left out and two dispatches swapped
    case, result = results["exclude"]
    lines = result.exclusion_lines()
    rise = next(index for index, line in enumerate(lines[1:-1], 1) if int(line, 16) & ALL_GROUPS)
    late = list(lines)
    late[rise] = f"{(int(lines[rise], 16) >> 32) + 1:08x}{int(lines[rise], 16) & 0xFFFFFFFF:08x}"
    dispatches = parse_dispatches(result.dispatch_lines())
    turned = next(index for index, entry in enumerate(dispatches) if entry[2])
    wrong = dispatches[:turned] + [dispatches[turned][:2] + (False,) + dispatches[turned][3:]] + dispatches[turned + 1:]
    missing = dispatches[:turned] + dispatches[turned + 1:]
    swapped = (dispatches[:turned] + [dispatches[turned + 1][:1] + dispatches[turned][1:],
                                      dispatches[turned][:1] + dispatches[turned + 1][1:]] + dispatches[turned + 2:])
    for text, bad_lines, bad_dispatches in (("a bit set one cycle late", late, dispatches),
                                            ("a set missing", lines[:rise] + lines[rise + 1:], dispatches),
                                            ("a retired descriptor marked as run", lines, wrong),
                                            ("a dispatch left out", lines, missing),
                                            ("two dispatches swapped", lines, swapped)):
        problems = (dispatch_problems(result, bad_dispatches)
                    + exclusion_problems(result, bad_lines, uncorrectable["exclude"], bad_dispatches))
        findings.append((bool(problems), f"exclude: the exclusion and dispatch checks fail with {text} "
                         f"({problems[0] if problems else 'passed'})"))

    # Base cases without a symbol pair or a write to 0x08 keep every file of the base. errors
    # and error_log add EXCLUSION_CLEAR packets to the base's stimulus, and the records behind
    # a packet may come a cycle later.
    base = make_cases.CASES_FOLDER
    for name in make_cases.CASES:
        case, result = results[name]
        files = make_cases.files(case, result)
        differ = [file for file, text in files.items() if (base / name / file).exists()
                  and (base / name / file).read_text().split("\n", 1)[1] != text.split("\n", 1)[1]]
        stimulus = [record for record in result.stimulus if not (record.kind == km.KIND_DESCRIPTOR and record.value >> 63
                    and (record.value >> 32) & 0xFF == km.EXCLUSION_CLEAR)]
        clears = len(result.stimulus) - len(stimulus)
        original = km.read_stimulus(base / name / "stimulus.hex")
        moved = [after.cycle - before.cycle for before, after in zip(original, stimulus) if after.cycle != before.cycle]
        same_records = [(r.kind, r.pc, r.value) for r in stimulus] == [(r.kind, r.pc, r.value) for r in original]
        if name in ("errors", "error_log"):
            findings.append((same_records and clears > 0 and all(0 < shift <= clears for shift in moved),
                             f"{name}: the base's stimulus and {clears} EXCLUSION_CLEAR packets, {len(moved)} records "
                             f"later by up to {max(moved, default=0)} cycles; files that differ from the base's: "
                             f"{', '.join(differ) or 'none'}"))
        else:
            findings.append((not differ and not clears, f"{name}: every file equal to the base's "
                             f"({', '.join(differ) or 'none'} differ)"))

    def retired(result: km.RunResult, group: int, first: int = 0, last: int = 1 << 30) -> list[int]:
        return [entry[0] for entry in result.model.top.log if entry[1] == "dispatch" and entry[2].discard
                and entry[2].group == group and first <= entry[0] <= last]

    def admitted(result: km.RunResult, group: int, first: int = 0, last: int = 1 << 30) -> list[int]:
        return [entry[0] for entry in result.model.top.log if entry[1] == "dispatch" and not entry[2].discard
                and entry[2].group == group and first <= entry[0] <= last]

    def spans(table: list[int], group: int) -> list[tuple[int, int]]:
        """(first, last) cycles of each stretch in which the group's bit is set."""
        found = []
        for cycle, value in enumerate(table):
            if value >> group & 1:
                if found and found[-1][1] == cycle - 1:
                    found[-1] = (found[-1][0], cycle)
                else:
                    found.append((cycle, cycle))
        return found

    # exclude: descriptors of group 1 up to the report run, later ones are retired, the rows
    # already queued finish, and the group runs again after the clear
    case, result = results["exclude"]
    (first, last), = spans(bits["exclude"], 1)
    queued = admitted(result, 1, last=first - 1)
    columns = collections.Counter(entry[2].token for entry in result.model.top.log if entry[1] == "column")
    tokens = {entry[0]: entry[2].token for entry in result.model.top.log if entry[1] == "dispatch"}
    unfinished = [cycle for cycle in queued if columns[tokens[cycle]] != km.BURSTS_PER_ROW]
    inside = retired(result, 1)
    findings.append((bool(inside) and min(inside) >= first and max(inside) <= last and not unfinished
                     and bool(admitted(result, 1, last + 1)) and not retired(result, 0) + retired(result, 2)
                     + retired(result, 3),
                     f"exclude: group 1 excluded in cycles {first} to {last}, {len(inside)} of its descriptors "
                     f"retired, all inside, {len(queued)} dispatched before finish their rows, "
                     f"{len(admitted(result, 1, last + 1))} run after the clear"))

    # exclude_each: every group excluded once by its own pc, retired only then, and back after
    case, result = results["exclude_each"]
    pcs = {report.bank >> 2: report.pc for _, report in result.model.reported if report.uncorrectable}
    for group in range(km.GROUPS):
        stretches = spans(bits["exclude_each"], group)
        inside = retired(result, group)
        ok = (len(stretches) == 1 and bool(inside) and pcs.get(group) == group
              and stretches[0][0] <= min(inside) and max(inside) <= stretches[0][1]
              and bool(admitted(result, group, stretches[0][1] + 1)))
        findings.append((ok, f"exclude_each: group {group} excluded by pc{pcs.get(group)} in {stretches}, "
                         f"{len(inside)} descriptors retired, rows again after"))

    # exclude_partitions: reports of one, two and four partitions in one cycle each set the bit
    # once and log one entry each, and the reads take every entry
    case, result = results["exclude_partitions"]
    by_cycle = collections.Counter(cycle for cycle, report in result.model.reported if report.uncorrectable)
    sets = [cycle for cycle in sorted(by_cycle) if bits["exclude_partitions"][cycle + 1] & ~bits["exclude_partitions"][cycle]]
    log = parse_log(result.log_lines())
    written = [value for _, kind, _, value in log if kind == km.LOG_WRITTEN and value >> 44 == km.ENTRY_UNCORRECTABLE]
    read = [value & (1 << 46) - 1 for _, kind, compared, value in log
            if kind == km.LOG_READ_VALUE and compared and value >> 47 and (value >> 44) & 3 == km.ENTRY_UNCORRECTABLE]
    findings.append(([by_cycle[cycle] for cycle in sorted(by_cycle)] == [1, 2, 4] and sets == sorted(by_cycle)
                     and len(written) == 7 and read == written,
                     f"exclude_partitions: reports by cycle {[by_cycle[cycle] for cycle in sorted(by_cycle)]}, "
                     f"a bit set after each, {len(written)} uncorrectable entries written and {len(read)} read back"))

    # exclude_meetings, part by part
    case, result = results["exclude_meetings"]
    table = bits["exclude_meetings"]
    log = parse_log(result.log_lines())
    packets = packets_of(result)

    report, lost, group = case.notes["lost_report"]
    losses = [value for cycle, kind, _, value in log if kind == km.LOG_LOST and cycle == lost]
    entries = [value for cycle, kind, _, value in log if kind == km.LOG_WRITTEN and value >> 44 == km.ENTRY_UNCORRECTABLE
               and (value >> 40) & 3 == group and report <= cycle <= lost + make_cases.CLEAR_DELAY]
    findings.append((lost == report + 1 and losses == [1 << 3] and not entries and table[lost + 1] >> group & 1
                     and not table[lost] >> group & 1 and bool(retired(result, group, lost + 1, lost + make_cases.CLEAR_DELAY)),
                     f"exclude_meetings: pc3's report of group {group} in cycle {lost} is lost (losses {losses}), "
                     f"no entry of the group, its bit set from cycle {lost + 1}, "
                     f"{len(retired(result, group, lost + 1, lost + make_cases.CLEAR_DELAY))} descriptors retired"))

    report = case.notes["same_cycle"]
    findings.append((packets.get(report) == (km.EXCLUSION_CLEAR, 0b0010) and table[report + 1] >> 1 & 1
                     and bool(retired(result, 1, report + 1, report + make_cases.CLEAR_DELAY)),
                     f"exclude_meetings: EXCLUSION_CLEAR of group 1 acts in the report's cycle {report}, bits "
                     f"{table[report + 1]:04b} after, {len(retired(result, 1, report + 1, report + make_cases.CLEAR_DELAY))} "
                     f"descriptors retired"))

    report = case.notes["next_cycle"]
    part = retired(result, 1, report - 200, report + make_cases.CLEAR_DELAY)
    findings.append((packets.get(report + 1) == (km.EXCLUSION_CLEAR, 0b0010)
                     and [table[cycle] for cycle in range(report, report + 3)] == [0, 0b0010, 0] and part == [report + 1]
                     and bool(admitted(result, 1, report + 2, report + make_cases.CLEAR_DELAY)),
                     f"exclude_meetings: EXCLUSION_CLEAR of group 1 acts one cycle after the report of cycle {report}, "
                     f"bits {[format(table[cycle], '04b') for cycle in range(report, report + 3)]}, retired {part}"))

    first, second = case.notes["other_group"]
    findings.append((packets.get(second) == (km.EXCLUSION_CLEAR, 0b0001) and table[second] == 0b0001
                     and table[second + 1] == 0b0010 and bool(retired(result, 0, first, second))
                     and not retired(result, 0, second + 1, second + make_cases.CLEAR_DELAY)
                     and bool(retired(result, 1, second + 1, second + make_cases.CLEAR_DELAY)),
                     f"exclude_meetings: a clear of group 0 in the cycle of a report of group 1, bits "
                     f"{table[second]:04b} then {table[second + 1]:04b}, group 0 retired "
                     f"{len(retired(result, 0, first, second))} times before and not after, group 1 after"))

    request, report, released = case.notes["host_report"]
    findings.append((request < report < released and result.records[report].host_ack and table[report + 1] >> 1 & 1
                     and bool(retired(result, 1, report + 1, released + make_cases.CLEAR_DELAY)),
                     f"exclude_meetings: the report of cycle {report} in host mode (request {request}, "
                     f"host_mode_ack {int(result.records[report].host_ack)}), group 1 retired after"))

    report, (enabled, writes, cleared) = case.notes["enable_and_writes"]
    enables = enable_by_cycle(result)
    disabled = retired(result, 1, report - 100, report)
    steps = [retired(result, 1, enabled, writes), retired(result, 1, writes, cleared),
             admitted(result, 1, cleared, cleared + 200), retired(result, 1, cleared, cleared + 200)]
    findings.append((bool(disabled) and not enables[report] >> 1 & 1 and table[report + 1] >> 1 & 1
                     and all(table[cycle] >> 1 & 1 for cycle in range(report + 1, cleared))
                     and len(steps[0]) == len(steps[1]) == len(steps[2]) == 2 and not steps[3],
                     f"exclude_meetings: group 1 excluded in cycle {report + 1} with GROUP_ENABLE {enables[report]:04b} "
                     f"({len(disabled)} retired by GROUP_ENABLE), still retired after GROUP_ENABLE ({len(steps[0])}) and "
                     f"after ERROR_CLEAR and the writes to 0x09, 0x18, 0x88 and 0x08 bits 31:4 ({len(steps[1])}), "
                     f"{len(steps[2])} rows after the clear"))

    last_report, flood = case.notes["all_groups"]
    accepted = [record.cycle for record in result.records[flood:] if record.desc_accepted]
    waits = sum(1 for before, after in zip(accepted, accepted[1:]) if after > before + 1)
    clear = next((cycle - 1 for cycle, (address, data) in packets.items()
                  if cycle > flood and address == km.EXCLUSION_CLEAR and data == ALL_GROUPS), None)
    after = [len(admitted(result, group, clear or 0)) for group in range(km.GROUPS)]
    findings.append((table[last_report + 1] == ALL_GROUPS and waits > 0 and clear == accepted[-1]
                     and all(count > 0 for count in after)
                     and all(table[cycle] == ALL_GROUPS for cycle in range(last_report + 1, clear + 2)),
                     f"exclude_meetings: all four groups excluded from cycle {last_report + 1}, the port waits "
                     f"{waits} times with the queue full of retired jobs and takes the clear in cycle {clear}, "
                     f"rows of each group after it {after}"))

    # exclude_resets: the IEEE 1500 reset leaves the bit and takes the log entry, core reset
    # clears the bits, and a report in its first cycle sets nothing
    case, result = results["exclude_resets"]
    table = bits["exclude_resets"]
    report, reset_at, after = case.notes["wrck_reset"]
    log = parse_log(result.log_lines())
    reads = [value for cycle, kind, compared, value in log if kind == km.LOG_READ_VALUE and cycle > reset_at]
    entry = next(value for cycle, kind, _, value in log if kind == km.LOG_WRITTEN and cycle >= report)
    findings.append((all(table[cycle] & 1 for cycle in range(report + 1, after + 200))
                     and len(retired(result, 0, after, after + 400)) == 3
                     and bool(reads) and all(value & (1 << 46) - 1 != entry for value in reads),
                     f"exclude_resets: group 0 stays excluded through the IEEE 1500 reset of cycle {reset_at}, "
                     f"{len(retired(result, 0, after, after + 400))} descriptors retired after it, and the read after "
                     f"it returns {reads[0] if reads else None:012x}, not the entry {entry:012x}"))
    first, second, reset_at, release = case.notes["core_reset"]
    at_reset = [report.bank >> 2 for cycle, report in result.model.reported
                if report.uncorrectable and cycle == reset_at + km.RESET_STAGES]
    findings.append((table[first + 1] & 1 and second == reset_at + km.RESET_STAGES and at_reset == [1]
                     and all(value == 0 for value in table[second + 1:]) and bool(admitted(result, 0, release))
                     and bool(admitted(result, 1, release)) and not retired(result, 0, release) + retired(result, 1, release),
                     f"exclude_resets: core reset from cycle {second} with group 0 excluded and a report of group "
                     f"{at_reset} at the pins in its first cycle, no bit set after it, both groups run after the release"))

    # exclude_overflow: a read row of group 1 reports in every beat of all four pcs, the log
    # fills from pc0, the other reports are lost and set the overflow flag, and the retired-job
    # reports of the group's later reads are lost too, all but the one held until a read frees
    # the log. The reads take every entry, each with the overflow bit, and find the log empty.
    case, result = results["exclude_overflow"]
    table = bits["exclude_overflow"]
    (bank, row), first_read, reads = case.notes["overflow"]
    reports = [(cycle, report) for cycle, report in result.model.reported if report.uncorrectable]
    per_cycle = collections.Counter(cycle for cycle, _ in reports)
    (first, last), = spans(table, 1)
    log = parse_log(result.log_lines())
    written = [value for _, kind, _, value in log if kind == km.LOG_WRITTEN]
    losses = [(value, flags) for _, kind, flags, value in log if kind == km.LOG_LOST]
    lost_reports = sum(bin(value & 15).count("1") for value, _ in losses)
    lost_retired = sum(1 for value, _ in losses if value >> 4 & 1)
    values = [value for _, kind, compared, value in log if kind == km.LOG_READ_VALUE and compared]
    retired_reads = retired(result, 1)
    retired_entries = [value for value in written if value >> 44 == km.ENTRY_RETIRED]
    read_back = [value & (1 << 46) - 1 for value in values if value >> 47]
    findings.append((len(reports) == 4 * km.BEATS_PER_ROW and set(per_cycle.values()) == {4}
                     and len(per_cycle) == km.BEATS_PER_ROW and {report.bank for _, report in reports} == {bank}
                     and first == min(per_cycle) + 1 and len(written) > km.LOG_ENTRIES
                     and lost_reports + sum(1 for value in written if value >> 44 == km.ENTRY_UNCORRECTABLE) == len(reports)
                     and losses and losses[0][1] & 1,
                     f"exclude_overflow: {len(reports)} uncorrectable reports of bank {bank} row {row:#06x}, four in each "
                     f"of {len(per_cycle)} cycles from {min(per_cycle)}, group 1 excluded in cycles {first} to {last}, "
                     f"{lost_reports} reports lost, the first loss setting the overflow flag"))
    findings.append((len(retired_reads) > 1 and min(retired_reads) >= first and max(retired_reads) <= last
                     and not retired(result, 0) + retired(result, 2) + retired(result, 3)
                     and len(retired_entries) + lost_retired == len(retired_reads) and lost_retired > 0
                     and bool(admitted(result, 1, last + 1)),
                     f"exclude_overflow: {len(retired_reads)} reads of group 1 retired, {len(retired_entries)} retired-job "
                     f"entry written and {lost_retired} lost, {len(admitted(result, 1, last + 1))} reads of the group "
                     f"after the clear"))
    findings.append((len(values) == reads and all(value >> 46 & 1 for value in values) and not values[-1] >> 47
                     and read_back == written,
                     f"exclude_overflow: {len(values)} reads from cycle {first_read}, {len(read_back)} entries read back "
                     f"as written, the overflow bit set in every read, the last read empty"))

    # errors: each clear acts before the group's next dispatch; error_log: a clear before each later part
    case, result = results["errors"]
    findings.append((not any(retired(result, group) for group in range(km.GROUPS)),
                     "errors: no descriptor retired, each EXCLUSION_CLEAR acting before the group's next dispatch"))
    case, result = results["error_log"]
    clears = sorted(cycle for cycle, (address, data) in packets_of(result).items()
                    if address == km.EXCLUSION_CLEAR and data == ALL_GROUPS)
    findings.append((len(clears) == 4 and all(bits["error_log"][cycle + 1] == 0 for cycle in clears),
                     f"error_log: EXCLUSION_CLEAR of every group acts in cycles {clears}, ahead of the later parts"))
    return findings


def packets_of(result: km.RunResult) -> dict:
    """Packets by the cycle at whose end they act: (address, data)."""
    return {entry[0]: (entry[2], entry[3]) for entry in result.model.top.log if entry[1] == "packet"}


def main() -> int:
    parser = argparse.ArgumentParser(description="Check the reference model and the cases it writes.")
    parser.add_argument("--revision", choices=km.REVISIONS, help="the model and cases of a revision of the block")
    revision = parser.parse_args().revision
    failures = []

    def check(condition: bool, text: str) -> None:
        print(("ok    " if condition else "FAIL  ") + text)
        if not condition:
            failures.append(text)

    results = {}
    at_limit = {}
    for name in make_cases.case_names(revision):
        case, result = run_case(name, revision=revision)
        results[name] = (case, result)
        problems, at_limit[name] = walk_trace(result)
        check(not problems, f"{name}: no DRAM timing rule broken ({len(problems)} found{': ' + problems[0] if problems else ''})")

    # Full rate in the steady window
    case, result = results["workload"]
    first, last = case.window
    length = last - first + 1
    check(length >= 2000, f"workload: steady window of {length} cycles")
    for pc in range(km.PARTITIONS):
        operand = sum(r.operand[pc] for r in result.records[first:last + 1])
        beats = sum(r.result[pc] for r in result.records[first:last + 1])
        check(operand == length and beats == length,
              f"workload pc{pc}: {operand / length:.4f} operand and {beats / length:.4f} result beats per cycle")

    # Backpressure: back to one beat per cycle each way after the last stall,
    # both before the reads from bank groups 2 and 3 and at the end
    case, result = results["backpressure"]
    fill_phase = case.notes["fill_phase"]
    for low, high in ((0, fill_phase), (fill_phase, len(result.records))):
        stalls = [r.cycle for r in result.stimulus
                  if r.kind in (km.KIND_OPERAND_READY, km.KIND_RESULT_VALID) and low <= r.cycle < high]
        delivered = [r.cycle for r in result.records[low:high] if r.operand[0]]
        first, last = max(stalls) + BACKPRESSURE_SETTLE, delivered[-1] - BACKPRESSURE_SETTLE
        length = last - first + 1
        check(length >= 1000, f"backpressure: {length} cycles between the settling time after the last stall "
              f"before cycle {high} and the tail")
        for pc in range(km.PARTITIONS):
            operand = sum(r.operand[pc] for r in result.records[first:last + 1])
            beats = sum(r.result[pc] for r in result.records[first:last + 1])
            check(operand == length and beats == length,
                  f"backpressure pc{pc}, cycles {first} to {last}: {operand / length:.4f} operand and "
                  f"{beats / length:.4f} result beats per cycle")

    stalled = {r.pc for r in result.stimulus if r.kind == km.KIND_OPERAND_READY and r.value == 0}
    read_groups = {entry[2].group for entry in result.model.top.log
                   if entry[1] == "dispatch" and entry[2].direction == km.READ}
    check(stalled == set(range(km.PARTITIONS)) and read_groups == set(range(km.GROUPS)),
          f"backpressure: operand stalls on pcs {sorted(stalled)}, reads from groups {sorted(read_groups)}")

    # The last part stalls pc1 in rows of both slots of group 2's buffer
    late = [r.cycle for r in result.stimulus
            if r.kind == km.KIND_OPERAND_READY and r.value == 0 and r.cycle > fill_phase]
    reads = [entry for entry in result.model.top.log
             if entry[1] == "reserve" and entry[2].direction == km.READ and entry[0] > fill_phase]
    beats = [sum(r.operand[1] for r in result.records[fill_phase:cycle]) for cycle in late]
    slots = [(reads[n // 32][2].group, reads[n // 32][2].slot, n % 32) for n in beats]
    check({(group, slot) for group, slot, _ in slots} == {(2, 0), (2, 1)} and
          {r.pc for r in result.stimulus if r.kind == km.KIND_OPERAND_READY and r.cycle > fill_phase} == {1},
          f"backpressure: pc1 stalls at (group, slot, beat) {slots} of the reads from groups 2 and 3")

    # Short tRCD: the third row opens once pc0 has ended the first row, while
    # the other partitions have ended the second, and its first RD waits for
    # pc0, not for tRCD
    case, result = results["config_short"]
    start, stall = case.notes["short_trcd"]
    rows = [(entry[0], entry[2].bank) for entry in result.model.top.log
            if entry[1] == "row" and entry[2].kind == km.ROW_ACT and entry[0] > stall]
    opened, bank = rows[0]
    first_read = min(entry[0] for entry in result.model.top.log if entry[1] == "column" and entry[0] > opened
                     and not entry[2].write and entry[2].bank == bank)
    trcd = timing_by_cycle(result)[opened]["tRCD"]
    taken = [sum(r.operand[pc] for r in result.records[start:opened + 1]) for pc in range(km.PARTITIONS)]
    check(trcd == 1 and first_read - opened >= 8 and taken[0] <= 32 and min(taken[1:]) == 64,
          f"config_short: first RD {first_read - opened} cycles after the ACT of cycle {opened} at tRCD {trcd}, "
          f"operand beats by then {taken}")

    # Longest WL: result rows alone hold all eight slots before the first WR,
    # and WRs four cycles apart keep eight bursts between the pins and the
    # last buffer read (WL + 2 cycles). Both WL = 30 parts count, up to the
    # host periods at the end.
    start = case.notes["long_write_latency"]
    end = case.notes["timing_writes"]
    reserved = [entry[0] for entry in result.model.top.log if entry[1] == "reserve" and start < entry[0] < end]
    writes = [entry[0] for entry in result.model.top.log
              if entry[1] == "column" and start < entry[0] < end and entry[2].write]
    latency = timing_by_cycle(result)[writes[0]]["WL"]
    in_flight = max(sum(1 for other in writes if cycle <= other < cycle + latency + 2) for cycle in writes)
    check(latency == 30 and len(reserved) >= 8 and reserved[7] < writes[0] and in_flight == 8,
          f"config_short: WL {latency}, {len(reserved)} result rows reserved, the eighth before the first WR, "
          f"{in_flight} bursts in flight")

    # WL = 30 on one buffer: each result row after the first enters the partitions'
    # job lists in the cycle in which the drain of the row before it reads beat 0
    start = case.notes["one_buffer_write_latency"]
    log = result.model.top.log
    reserved = [(entry[0], entry[2].token) for entry in log if entry[1] == "reserve" and start < entry[0] < end]
    first_writes = {entry[2].token: entry[0] for entry in log
                    if entry[1] == "column" and start < entry[0] < end and entry[2].write and entry[2].burst == 0}
    latency = timing_by_cycle(result)[start + 200]["WL"]
    meets = [cycle for (_, before), (cycle, _) in zip(reserved, reserved[1:])
             if cycle + 2 == first_writes[before] + PIPELINE + latency - 2]
    check(latency == 30 and len(reserved) == 6 and len(meets) == 5,
          f"config_short: WL {latency}, {len(meets)} of {len(reserved) - 1} result rows on one buffer start their "
          f"fill in the cycle of the drain of beat 0 before them")

    # Two buffers: at most half rate each way
    case, result = run_case("workload", buffers=2, revision=revision)
    first, last = case.window
    length = last - first + 1
    operand = sum(r.operand[0] for r in result.records[first:last + 1]) / length
    beats = sum(r.result[0] for r in result.records[first:last + 1]) / length
    problems = dram_violations(result)
    check(not problems and operand <= 0.5 and beats <= 0.5,
          f"workload with 2 buffers: {operand:.3f} operand and {beats:.3f} result beats per cycle, {len(problems)} DRAM rules broken")

    # Every row of every case moves its 32 beats in each partition. The inplace
    # case loses the rows of its hangs to core reset, so it is counted before the
    # first hang and after the last.
    def windows(name: str, case, result) -> list[tuple[int, int]]:
        if name == "inplace":
            return [(0, case.notes["nosplit"][0]), (case.notes["lead4"][0], case.notes["lead5"][0]),
                    (case.notes["after_hangs"], result.end_cycle + 1)]
        return [(0, result.end_cycle + 1)]

    for name in ("workload", "host", "errors", "backpressure", "inplace", "disable", "collisions", "config_short",
                 "error_log"):
        case, result = results[name]
        for first, last in windows(name, case, result):
            words = [r.value for r in result.stimulus
                     if r.kind == km.KIND_DESCRIPTOR and not r.value >> 63 and first <= r.cycle < last]
            reads = sum(1 for w in words if not (w >> 62) & 1)
            results_count = len(words) - reads
            operand = [sum(r.operand[pc] for r in result.records[first:last]) for pc in range(km.PARTITIONS)]
            beats = [sum(r.result[pc] for r in result.records[first:last]) for pc in range(km.PARTITIONS)]
            span = "" if (first, last) == (0, result.end_cycle + 1) else f" in cycles {first} to {last - 1}"
            check(all(n == 32 * reads for n in operand), f"{name}: {operand[0]} operand beats for {reads} read rows{span}")
            check(all(32 * results_count <= n <= 32 * results_count + 4 for n in beats),
                  f"{name}: {beats[0]} result beats for {results_count} result rows{span}")

    # Rows of one bank group go to the DRAM in descriptor order, except that a
    # promoted result row may pass reads of other rows
    for name in ("workload", "inplace", "disable", "collisions", "error_log"):
        case, result = results[name]
        spans = windows(name, case, result)
        jobs = {}
        promoted = set()
        started = {}
        for entry in result.model.top.log:
            if not any(a <= entry[0] < b for a, b in spans):
                continue
            if entry[1] == "dispatch" and not entry[2].discard:
                jobs[entry[2].token] = entry[2]
            elif entry[1] == "promote":
                promoted.add(entry[2].token)
            elif entry[1] == "column":
                started.setdefault(entry[2].token, entry[0])
        wrong = []
        for earlier in jobs.values():
            for later in jobs.values():
                if earlier.group != later.group or earlier.token >= later.token:
                    continue
                if started.get(earlier.token) is None or started.get(later.token) is None:
                    wrong.append((earlier.token, later.token, "not started"))
                elif started[later.token] < started[earlier.token]:
                    allowed = (later.token in promoted and later.direction == km.RESULT and earlier.direction == km.READ
                               and (earlier.bank, earlier.row) != (later.bank, later.row))
                    if not allowed:
                        wrong.append((earlier.token, later.token, "passed"))
        check(bool(jobs) and not wrong,
              f"{name}: rows of each group in descriptor order but for {len(promoted)} promoted result rows "
              f"({len(jobs)} jobs, out of order {wrong[:3]})")

    # Host mode: every request answered, and on an idle block out of recovery
    # PREA at the pins 4 cycles after the request and host_mode_ack tRP after it
    case, result = results["host"]
    rises = host_requests(result)
    check(len(rises) == 9, f"host: {len(rises)} requests")
    ack = [r.cycle for r in result.records if r.host_ack]
    for rise in rises:
        check(any(c > rise for c in ack), f"host: request in cycle {rise} acknowledged")
    idle_count = 0
    for name in ("host", "collisions", "config_short"):
        case, result = results[name]
        timing = timing_by_cycle(result)
        prea = [r.cycle for r in result.records if r.row is not None and r.row.kind == km.ROW_PREA]
        ack = {r.cycle for r in result.records if r.host_ack}
        for request in case.notes["idle_requests"]:
            idle_count += 1
            after = min((p - request for p in prea if p > request), default=-1)
            check(after == 4, f"{name}: PREA at the pins {after} cycles after the idle request of cycle {request}")
            rise = request + 4 + timing[request + 1]["tRP"]
            check(rise in ack and rise - 1 not in ack, f"{name}: host_mode_ack rises tRP after that PREA")
    check(idle_count >= 4, f"{idle_count} host requests on an idle block out of recovery")

    # A request in the tRP wait after the recovery PREA of core reset is taken
    # when the wait ends, and the host refreshes in every host-mode period
    case, result = results["host"]
    request = case.notes["reset_wait"]
    prea = [r.cycle for r in result.records if r.row is not None and r.row.kind == km.ROW_PREA]
    reset_prea = make_cases.RESET_RELEASE + km.RESET_STAGES + km.RESET_RECOVERY + PIPELINE
    after = min((p for p in prea if p > request), default=None)
    check(reset_prea in prea and reset_prea < request and after == reset_prea + km.RESET_PRECHARGE,
          f"host: request of cycle {request} in the wait after the reset PREA, its PREA at the pins in cycle {after}")
    refreshes = [r.cycle for r in result.stimulus if r.kind == km.KIND_REFRESH]
    check(len(refreshes) == len(rises), f"host: {len(refreshes)} refreshes in {len(rises)} host-mode periods")
    longest = run = 0
    for record in result.records:
        run = run + 1 if record.host_ack else 0
        longest = max(longest, run)
    check(longest > km.RESET_RECOVERY + 1, f"host: host_mode_ack high for {longest} cycles in one period")

    # tRAS and tRC reached at their limits: a PRE held by tRAS alone and an ACT
    # held by tRC alone, each until exactly its length
    limits = at_limit["config_short"]
    check(limits["tRAS"] >= 4 and limits["tRC"] >= 4,
          f"config_short: {limits['tRAS']} PRE at exactly tRAS, {limits['tRC']} ACT at exactly tRC")
    total = sum(at_limit.values(), collections.Counter())
    print("info  commands held by one rule until exactly its limit, all cases: "
          + ", ".join(f"{rule} {total[rule]}" for rule in ("tRP", "tRC", "tRRD", "tRAS", "tRTP", "tWR")))

    # Timing writes that meet running timers: the next ACT keeps the lengths
    # that were in force when its PRE (tRP) and its bank's last ACT (tRC) were decided
    case, result = results["collisions"]
    for name, rule, kind, length in (("trp", "tRP", km.ROW_PRE, 9), ("trc", "tRC", km.ROW_ACT, 120)):
        bank, write_at = case.notes[name]
        rows = [(entry[0], entry[2].kind) for entry in result.model.top.log
                if entry[1] == "row" and entry[2].kind != km.ROW_PREA and entry[2].bank == bank]
        before = [cycle for cycle, command in rows if cycle < write_at and command == kind]
        after = [cycle for cycle, command in rows if cycle > write_at and command == km.ROW_ACT]
        gap = after[0] - before[-1] if before and after else None
        check(gap == length, f"collisions: ACT to bank {bank} {gap} cycles after the {rule} that started before the write, {rule} was {length}")

    # Core reset: nothing at the pins from the first cycle of core reset until the
    # recovery PREA, which comes 1023 cycles after the release whatever the registers
    # say, and nothing in the 255 cycles of tRP after it
    resets = [(name, key) for name in ("core_reset", "both_resets")
              for key in ("reset", "refresh_reset", "ports_reset") if key in results[name][0].notes]
    for name, key in resets:
        case, result = results[name]
        low, high = case.notes[key]
        prea = high + km.RESET_STAGES + km.RESET_RECOVERY + PIPELINE
        silent = [r.cycle for r in result.records[low + km.RESET_STAGES:prea] if r.row or r.column]
        check(not silent, f"{name}: no command between the reset of cycle {low} and the recovery PREA")
        record = result.records[prea]
        check(record.row is not None and record.row.kind == km.ROW_PREA,
              f"{name}: recovery PREA at the pins in cycle {prea}")
        silent = [r.cycle for r in result.records[prea + 1:prea + km.RESET_PRECHARGE] if r.row or r.column]
        check(not silent, f"{name}: no command in the tRP wait after that PREA")
        if key in ("reset", "ports_reset"):
            ready = [r.cycle for r in result.records[low:] if r.desc_accepted]
            check(ready and ready[0] == high + 5, f"{name}: first word after the reset accepted in cycle {ready[0] if ready else None}")

    # A host request in the recovery after core reset: host mode after the
    # recovery PREA, host_mode_ack 255 cycles after it, then the recovery from
    # the registers once the host hands the DRAM back
    case, result = results["core_reset"]
    low, high = case.notes["reset"]
    request, handed_back = case.notes["host_in_recovery"]
    prea = high + km.RESET_STAGES + km.RESET_RECOVERY + PIPELINE
    rise = next((r.cycle for r in result.records[prea:] if r.host_ack), None)
    check(request < prea and rise == prea + km.RESET_PRECHARGE,
          f"core_reset: host_mode_ack {rise - prea if rise else None} cycles after the recovery PREA, request in cycle {request}")
    after = next((r.cycle for r in result.records[handed_back:] if r.row is not None), None)
    recovery = km.Configuration().recovery
    check(after == handed_back + 1 + recovery + PIPELINE,
          f"core_reset: PREA at the pins {after - handed_back - 1 - PIPELINE if after else None} cycles into the "
          f"recovery after host mode, the registers give {recovery}")

    # The long refresh before core reset: the case needs the reset to cut the
    # recovery after host mode short, and a recovery from the registers of
    # reset would meet the refresh
    low, high = case.notes["refresh_reset"]
    refresh = max(r.cycle for r in result.stimulus if r.kind == km.KIND_REFRESH and r.cycle < low)
    prea = high + km.RESET_STAGES + km.RESET_RECOVERY + PIPELINE
    register_prea = high + km.RESET_STAGES + recovery + PIPELINE
    check(low < refresh + 280 and register_prea < refresh + 280 <= prea,
          f"core_reset: refresh of tRFC 280 in cycle {refresh}, reset in cycle {low}, recovery PREA at the pins in "
          f"cycle {prea}, {register_prea} with the registers of reset")

    # Core reset in host mode with the request held: host_mode_ack falls with the
    # reset, the recovery PREA is the only command, and host_mode_ack rises 255
    # cycles after it; traffic resumes once the host drops its request
    request, ack_rise, low, high, ack_again, dropped = case.notes["host_reset"]
    prea = high + km.RESET_STAGES + km.RESET_RECOVERY + PIPELINE
    commands = [(r.cycle, r.row.kind if r.row else None, r.column) for r in result.records[ack_rise:dropped + 1]
                if r.row or r.column]
    fall = next(r.cycle for r in result.records[ack_rise:] if not r.host_ack)
    held = [r for r in result.stimulus if r.kind == km.KIND_HOST_REQUEST and request < r.cycle < dropped]
    check(commands == [(prea, km.ROW_PREA, None)] and fall == low + km.RESET_STAGES and not held
          and ack_again == prea + km.RESET_PRECHARGE,
          f"core_reset: host_mode_ack falls in cycle {fall} with the reset of cycle {low}, request held, commands "
          f"{[(cycle, kind) for cycle, kind, _ in commands]}, host_mode_ack again {ack_again - prea} cycles after the PREA")
    resumed = [r.cycle for r in result.records[dropped:] if r.column]
    check(bool(resumed), f"core_reset: traffic after the host hands back, first column command in cycle "
          f"{resumed[0] if resumed else None}")

    # Host periods after core reset before the timings are written again: the recovery
    # after each is from the reset values. The same check fails on the case with the
    # device's timings written at the release.
    for condition, text in unwritten_findings(case, result):
        check(condition, text)
    _, high = case.notes["unwritten_reset"]
    variant = make_cases.Case(case.name, case.seed, case.buffers, list(case.records), notes=dict(case.notes),
                              revision=case.revision)
    variant.words(high, case.notes["unwritten_device"])
    written = make_cases.run(variant, case.notes["unwritten_hosts"][3] + 400)
    passed, text = unwritten_findings(variant, written)[1]
    check(not passed, f"core_reset: the check of the host periods fails with the timings written at the release "
          f"({text})")

    # host_mode_ack through timing writes in host mode, in config_short's last part. The same
    # check fails when the ack drops from the cycle after the raised tRP acts until it has
    # passed, as it did when the ack followed the tRP of each cycle.
    case, result = results["config_short"]
    for condition, text in timing_write_findings(case, result):
        check(condition, text)
    timing = timing_by_cycle(result)
    request, _, _, write_at, _ = case.notes["raised"]
    dropped = range(write_at + 3, request + 1 + PIPELINE + timing[write_at + 2]["tRP"])
    records = [dataclasses.replace(r, host_ack=False) if r.cycle in dropped else r for r in result.records]
    passed, text = timing_write_findings(case, result, records)[0]
    check(not passed, f"config_short: the host period check fails with the ack low while the raised tRP runs "
          f"({text})")

    # Every port closed in the first cycle of each reset of core_reset's last part. The same
    # check fails when that cycle shows what the ports would do without the reset.
    case, result = results["core_reset"]
    probes = busy_port_probes(case)
    for condition, text in busy_port_findings(probes, result.records):
        check(condition, text)
    for index, key in enumerate(BUSY_PORT_RESETS):
        _, _, first, probe = probes[key]
        records = list(result.records)
        records[first] = dataclasses.replace(probe, core_reset=True)
        passed, text = busy_port_findings(probes, records)[index]
        check(not passed, f"core_reset: the port check fails with the ports open in cycle {first} ({text})")

    # The two hangs of the inplace case, and the same stimulus with SIMD units
    # that hold a whole row, on which the lead5 part does not hang
    case, result = results["inplace"]
    for key in ("nosplit", "lead5"):
        for condition, text in hang_findings(case, result, key):
            check(condition, text)
    yields = result.model.partitions[0].fill_over_drain
    check(bool(yields) and yields[0] < case.notes["nosplit"][0],
          f"inplace: a result fill takes the port from a complete operand row in {len(yields)} cycles of pc0, "
          f"the first in cycle {yields[0] if yields else None}")
    start, last, reset_at, release = case.notes["lead5"]
    records = [r for r in case.records if not (r.kind in (km.KIND_OPERAND_READY, km.KIND_RESULT_VALID)
                                               and start <= r.cycle < reset_at)]
    variant = make_cases.Case(case.name, case.seed, case.buffers, records, notes=dict(case.notes),
                              revision=case.revision)
    variant.driver = make_cases.SimdDriver(start, reset_at - 1, limit=2 * km.BEATS_PER_ROW)
    findings = hang_findings(variant, make_cases.run(variant), "lead5")
    check(not findings[0][0] and not findings[1][0],
          f"inplace lead5 with SIMD units holding a row: the hang check fails ({findings[0][1]})")
    for condition, text in lead4_findings(case, result):
        check(condition, text)

    # Collisions: the port booking held back a column command at least once
    case, result = results["collisions"]
    blocked = sum(1 for decision in result.model.decisions if decision.booking_blocked)
    check(blocked > 0, f"collisions: port booking held a column command back in {blocked} cycles")
    retired = [entry[2] for entry in result.model.top.log if entry[1] == "dispatch" and entry[2].discard]
    check(len(retired) == 1, f"collisions: {len(retired)} job retired by the packet ahead of it")

    # Disable: retired jobs in both directions
    case, result = results["disable"]
    retired = [entry[2] for entry in result.model.top.log if entry[1] == "dispatch" and entry[2].discard]
    directions = {job.direction for job in retired}
    check(directions == {km.READ, km.RESULT}, f"disable: {len(retired)} retired jobs, directions {sorted(directions)}")

    # Error log: pc0 holds a job for every slot before it takes an operand,
    # TIMING2 is written with bit 0 of its data set, pc2 alone stalls later,
    # and retired jobs of both directions follow
    case, result = results["error_log"]
    low, release = case.notes["stall"]
    reserved = [entry[0] for entry in result.model.top.log if entry[1] == "reserve" and entry[0] < release]
    taken = [r.cycle for r in result.records if r.operand[0] and r.cycle < release]
    check(len(reserved) == 8 and not taken,
          f"error_log: {len(reserved)} rows reserved while pc0 takes no operand, {len(taken)} beats taken")
    writes = [entry for entry in result.model.top.log if entry[1] == "packet" and entry[2] == km.TIMING2]
    check(len(writes) == 1 and writes[0][3] & 1, f"error_log: TIMING2 written once with bit 0 set")
    stalls = {(r.pc, r.cycle) for r in result.stimulus if r.kind == km.KIND_OPERAND_READY and r.value == 0}
    check({pc for pc, cycle in stalls if cycle > release} == {2}, "error_log: the later operand stall is on pc2 alone")
    retired = [entry[2] for entry in result.model.top.log if entry[1] == "dispatch" and entry[2].discard]
    check({job.direction for job in retired} == {km.READ, km.RESULT},
          f"error_log: {len(retired)} retired jobs in both directions")

    # Stream handshakes and the error log of every case, from the records of streams.hex and log.hex
    logs = {}
    for name, (case, result) in results.items():
        streams = [int(line, 16) for line in result.stream_lines()[:-1]]
        problems = stream_problems(result.stimulus, streams, km.summary_values(result, case.window), result.end_cycle)
        check(not problems, f"{name}: streams.hex moves a beat exactly when valid and ready are high, opens no port "
              f"in reset and adds up to summary.hex ({len(streams)} records{': ' + problems[0] if problems else ''})")
        logs[name] = parse_log(result.log_lines())
        reads = [record for record in logs[name] if record[1] == km.LOG_READ_VALUE]
        problems = log_problems(result.stimulus, logs[name])
        check(not problems, f"{name}: log.hex reads take the waiting entries in write order, overflow only after a "
              f"loss ({len(reads)} reads, {sum(1 for r in reads if r[2])} compared"
              f"{': ' + problems[0] if problems else ''})")

    # Operand data of every case, replayed from the stimulus and the pin trace
    operands = {}
    uncorrectable = {}
    for name, (case, result) in results.items():
        operands[name] = parse_operands(result.operand_lines())
        uncorrectable[name] = []
        problems, sources = operand_problems(result, operands[name], km.summary_values(result, case.window),
                                             uncorrectable=uncorrectable[name])
        figures = ", ".join(f"{key} {sources[key]}"
                            for key in ("initial", "result", "corrected", "uncorrectable", "retired"))
        check(not problems, f"{name}: operands.hex carries the replayed data of every operand beat and adds up to "
              f"summary.hex ({len(operands[name])} records, read beats {figures}{': ' + problems[0] if problems else ''})")
        if name == "inplace":
            check(sources["result"] > 0, f"inplace: {sources['result']} read beats return result beats written before them")
        if name == "disable":
            check(sources["retired"] > 0, f"disable: {sources['retired']} retired operand beats are zero")
        if name == "errors":
            check(sources["corrected"] > 0 and sources["uncorrectable"] > 0,
                  f"errors: corrected ({sources['corrected']}) and uncorrectable ({sources['uncorrectable']}) read beats")

    # error_log writes retired-job entries between the others and reads them back. Some of
    # its reads find an entry within one wrck period of the last one its capture can see
    # (written in cycle capture - 34), so a crossing one wrck edge faster or slower than the
    # model's would change what they return.
    records = logs["error_log"]
    kinds = [value >> 44 for cycle, kind, _, value in records if kind == km.LOG_WRITTEN]
    placed = [index for index, kind in enumerate(kinds) if kind == km.ENTRY_RETIRED
              and any(other != km.ENTRY_RETIRED for other in kinds[:index])
              and any(other != km.ENTRY_RETIRED for other in kinds[index + 1:])]
    retired_read = [value for _, kind, compared, value in records
                    if kind == km.LOG_READ_VALUE and compared and value >> 47 and (value >> 44) & 3 == km.ENTRY_RETIRED]
    check(bool(placed) and len(retired_read) == kinds.count(km.ENTRY_RETIRED),
          f"error_log: {kinds.count(km.ENTRY_RETIRED)} retired-job entries written between others, "
          f"{len(retired_read)} read back")
    near = 0
    written = [cycle for cycle, kind, _, _ in records if kind == km.LOG_WRITTEN]
    for capture, kind, compared, _ in records:
        if kind == km.LOG_READ_VALUE and compared:
            bound = capture - 34
            near += any(bound - WRCK_CYCLES < cycle <= bound + WRCK_CYCLES for cycle in written)
    print(f"info  error_log: {near} compared reads with an entry written within one wrck period of the crossing bound")

    # Each of these checks fails on a bad input: a streams.hex without one rise of
    # an operand beat, a summary count one higher, and log.hex reads swapped, with
    # the overflow bit set, and with an entry missing
    case, result = results["workload"]
    streams = [int(line, 16) for line in result.stream_lines()[:-1]]
    summary = km.summary_values(result, case.window)
    rise = next(index for index, value in enumerate(streams) if value >> 32 > km.STREAMS_FROM
                and value >> 24 & 0xFF == km.STREAM_OPERAND_MOVED and value & 1)
    bad = [(streams[:rise] + streams[rise + 1:], summary), (streams, [summary[0] + 1] + summary[1:])]
    for records, counts in bad:
        problems = stream_problems(result.stimulus, records, counts, result.end_cycle)
        check(bool(problems), f"workload: the stream check fails on a bad input ({problems[0] if problems else 'passed'})")

    # It fails too when pc0's operand port still moves a beat in the first cycle of core reset
    case, result = results["core_reset"]
    first = case.notes["ports_reset"][0] + km.RESET_STAGES
    operand_kinds = (km.STREAM_OPERAND_VALID, km.STREAM_OPERAND_MOVED)
    streams = [int(line, 16) for line in result.stream_lines()[:-1]]
    late = [value for value in streams
            if not (value >> 32 == first and value >> 16 & 0xFF == 0 and value >> 24 & 0xFF in operand_kinds)]
    late += [(first + 1) << 32 | kind << 24 for kind in operand_kinds]
    late.sort(key=lambda value: value >> 32)
    problems = stream_problems(result.stimulus, late, km.summary_values(result, case.window), result.end_cycle)
    check(bool(problems), f"core_reset: the stream check fails with an operand beat in cycle {first} "
          f"({problems[0] if problems else 'passed'})")
    case, result = results["error_log"]
    records = logs["error_log"]
    valid = [index for index, record in enumerate(records)
             if record[1] == km.LOG_READ_VALUE and record[2] and record[3] >> 47]
    first, second = valid[10], valid[11]
    swapped = list(records)
    swapped[first], swapped[second] = ((records[first][:3] + records[second][3:]), (records[second][:3] + records[first][3:]))
    overflow = list(records)
    overflow[first] = records[first][:3] + (records[first][3] ^ 1 << 46,)
    empty = list(records)
    empty[first] = records[first][:3] + (0,)
    for name, bad in (("swapped", swapped), ("overflow", overflow), ("empty", empty)):
        problems = log_problems(result.stimulus, bad)
        check(bool(problems), f"error_log: the log check fails on reads {name} ({problems[0] if problems else 'passed'})")

    # The log filled, reports lost, the overflow flag read and cleared. The same check
    # fails with one entry of the fill missing, the empty read's overflow bit clear,
    # and the overflow bit still set after ERROR_CLEAR.
    part = case.notes["log_fill"]
    problems, figures = log_fill_problems(records, part)
    check(not problems, f"error_log: {figures}{': ' + problems[0] if problems else ''}")
    start, first_read, reads, _ = part
    written = [index for index, record in enumerate(records) if record[0] >= start and record[1] == km.LOG_WRITTEN]
    captures = [index for index, record in enumerate(records) if record[0] >= first_read
                and record[1] == km.LOG_READ_VALUE]
    missing = records[:written[20]] + records[written[20] + 1:]
    unflagged = list(records)
    empty_read = captures[reads - 1]
    unflagged[empty_read] = records[empty_read][:3] + (records[empty_read][3] & ~(1 << 46),)
    flagged = list(records)
    flagged[captures[-1]] = records[captures[-1]][:3] + (records[captures[-1]][3] | 1 << 46,)
    for name, bad in (("an entry missing", missing), ("the empty read without overflow", unflagged),
                      ("overflow after the clear", flagged)):
        problems, _ = log_fill_problems(bad, part)
        check(bool(problems), f"error_log: the log fill check fails with {name} ({problems[0] if problems else 'passed'})")

    # The operand data check fails on a bad input: a beat with its neighbour's checksum,
    # a retired beat that is not zero, an in-place read with the row's data from before
    # the write, and a summary count one higher
    bad = []
    case, result = results["workload"]
    records = operands["workload"]
    summary = km.summary_values(result, case.window)
    neighbour = records[100][:2] + ((records[99][2][0],) + records[100][2][1:],)
    bad.append(("workload", "a beat with the checksum of the beat before", records[:100] + [neighbour] + records[101:],
                summary))
    bad.append(("workload", "a summary count one higher", records, [summary[0] + 1] + summary[1:]))
    case, result = results["disable"]
    records = operands["disable"]
    zero = km.beat_checksum(0)
    index = next(i for i, record in enumerate(records) if record[1] & 1 and record[2][0] == zero)
    bad.append(("disable", "a retired beat that is not zero",
                records[:index] + [records[index][:2] + ((km.beat_checksum(1),) + records[index][2][1:],)]
                + records[index + 1:], km.summary_values(result, case.window)))
    case, result = results["inplace"]
    records = operands["inplace"]
    in_place = []
    operand_problems(result, records, km.summary_values(result, case.window), in_place)
    check(bool(in_place), f"inplace: {len(in_place)} operand beats come from rows that result beats wrote")
    if in_place:
        cycle, pc, key = in_place[0]
        index = next(i for i, record in enumerate(records) if record[0] == cycle)
        checksums = list(records[index][2])
        checksums[pc] = km.beat_checksum(km.dram_initial(pc, *key))
        stale = records[:index] + [records[index][:2] + (tuple(checksums),)] + records[index + 1:]
        bad.append(("inplace", "an in-place read with the row's data from before the write", stale,
                    km.summary_values(result, case.window)))
    for name, text, records, summary in bad:
        problems, _ = operand_problems(results[name][1], records, summary)
        check(bool(problems), f"{name}: the operand data check fails with {text} ({problems[0] if problems else 'passed'})")

    # Usage rules: a timing register written with a job in flight, and WL = 31
    for name, late in (("timing write while busy", 400), ("WL = 31", None)):
        case = make_cases.Case("usage", 1, 4)
        case.start()
        case.words(make_cases.RESET_RELEASE, case.sustained(20))
        if late is None:
            case.add(70, km.KIND_DESCRIPTOR, make_cases.packet(km.TIMING2, make_cases.timing2(4, 16, 31)))
        else:
            case.add(late, km.KIND_DESCRIPTOR, make_cases.packet(km.TIMING0, 0x20180808))
        case.add(1000, km.KIND_END, 0)
        try:
            km.run(case.sorted_records())
            refused = False
        except km.UsageError:
            refused = True
        check(refused, f"usage: the model refuses a {name}")

    if revision == km.EXCLUSION:
        for condition, text in exclusion_findings(results, uncorrectable):
            check(condition, text)

    # The case folders hold what the generator writes now
    folder = make_cases.REVISION_FOLDERS.get(revision, make_cases.CASES_FOLDER)
    for name, (case, result) in results.items():
        files = make_cases.files(case, result)
        same = all((folder / name / file).exists() and (folder / name / file).read_text() == text
                   for file, text in files.items())
        check(same, f"{name}: {folder.relative_to(make_cases.ROOT)}/{name} is up to date")

    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
