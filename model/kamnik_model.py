#!/usr/bin/env python3
"""Cycle-accurate reference model of kamnik_dma."""

from __future__ import annotations

import argparse
import collections
import copy
import dataclasses
import pathlib
import sys
import zlib
from typing import Callable, Iterable, Optional

import rs_code


PARTITIONS = 4
GROUPS = 4
BANKS_PER_GROUP = 4
BANKS = GROUPS * BANKS_PER_GROUP
SLOTS = 2
BEATS_PER_ROW = 32
BURSTS_PER_ROW = 8
BEATS_PER_BURST = 4

QUEUE_DEPTH = 256
QUEUE_READY_LIMIT = 253
PREFETCH_DEPTH = 2
GROUP_QUEUE_DEPTH = 4
RESERVATION_DEPTH = 4
OPERAND_FIFO_DEPTH = 4
RESULT_FIFO_DEPTH = 4
RESET_STAGES = 4

READ = 0
RESULT = 1

ROW_ACT = 1
ROW_PRE = 2
ROW_PREA = 3

SLOT_FREE = "free"
SLOT_HELD_FOR_PARTITIONS = "held for the partitions"
SLOT_HELD_FOR_DRAIN = "held for a write drain"

MODE_NORMAL = "normal"
MODE_HOST = "host"
MODE_RECOVERY = "recovery"
MODE_SETTLE = "settle"

# After core reset the DRAM may still need the timings configured before it, so the
# recovery and the tRP after its PREA are the largest the registers can hold
RESET_RECOVERY = 1023
RESET_PRECHARGE = 255

# Stimulus kinds of tests/cases/README.rst
KIND_DESCRIPTOR = 1
KIND_HOST_REQUEST = 2
KIND_OPERAND_READY = 3
KIND_RESULT_VALID = 4
KIND_CORE_RESET = 5
KIND_WRCK_RESET = 6
KIND_ERROR = 7
KIND_LOG_READ = 8
KIND_END = 9
KIND_REFRESH = 10


class UsageError(Exception):
    """The stimulus breaks a usage rule of the specification."""


class ModelError(AssertionError):
    """An internal invariant of the model failed."""


def require(condition: bool, message: str) -> None:
    if not condition:
        raise ModelError(message)


def buffer_of_group(group: int, buffers: int) -> int:
    return group % buffers


def slot_index(buffer: int, slot: int) -> int:
    return 2 * buffer + slot


# Configuration registers

TIMING0 = 0x01
TIMING1 = 0x02
TIMING2 = 0x03
TIMING3 = 0x04
GROUP_ENABLE = 0x05
BUFFER_SPLIT = 0x06
ERROR_CLEAR = 0x07
TIMING_REGISTERS = (TIMING0, TIMING1, TIMING2, TIMING3)

# Bank-group exclusion revision: an uncorrectable report takes its bank group out of
# dispatch until EXCLUSION_CLEAR names it. The base ignores the address.
EXCLUSION = "exclusion"
REVISIONS = (EXCLUSION,)
EXCLUSION_CLEAR = 0x08

REGISTER_RESET = {
    TIMING0: 0x20180808,
    TIMING1: 0x08040402,
    TIMING2: 0x00081004,
    TIMING3: 0x00000068,
    GROUP_ENABLE: 0x0000000F,
    BUFFER_SPLIT: 0x00000000,
}

REGISTER_STORED_BITS = {
    TIMING0: 0xFFFFFFFF,
    TIMING1: 0xFFFFFFFF,
    TIMING2: 0x001F1FFF,
    TIMING3: 0x000003FF,
    GROUP_ENABLE: 0x0000000F,
    BUFFER_SPLIT: 0x0000000F,
}


def field(value: int, low: int, width: int) -> int:
    return (value >> low) & ((1 << width) - 1)


class Configuration:
    def __init__(self) -> None:
        self.registers = dict(REGISTER_RESET)

    def reset(self) -> None:
        self.registers = dict(REGISTER_RESET)

    def write(self, address: int, data: int) -> None:
        # ERROR_CLEAR acts on the error collector only, and unlisted addresses are ignored
        if address in REGISTER_STORED_BITS:
            self.registers[address] = data & REGISTER_STORED_BITS[address]

    @property
    def trcd(self) -> int:
        return field(self.registers[TIMING0], 0, 8)

    @property
    def trp(self) -> int:
        return field(self.registers[TIMING0], 8, 8)

    @property
    def tras(self) -> int:
        return field(self.registers[TIMING0], 16, 8)

    @property
    def trc(self) -> int:
        return field(self.registers[TIMING0], 24, 8)

    @property
    def trrd(self) -> int:
        return field(self.registers[TIMING1], 0, 8)

    @property
    def tccd_s(self) -> int:
        return field(self.registers[TIMING1], 8, 8)

    @property
    def tccd_l(self) -> int:
        return field(self.registers[TIMING1], 16, 8)

    @property
    def twr(self) -> int:
        return field(self.registers[TIMING1], 24, 8)

    @property
    def trtp(self) -> int:
        return field(self.registers[TIMING2], 0, 8)

    @property
    def read_latency(self) -> int:
        return field(self.registers[TIMING2], 8, 5)

    @property
    def write_latency(self) -> int:
        return field(self.registers[TIMING2], 16, 5)

    @property
    def trfc(self) -> int:
        return field(self.registers[TIMING3], 0, 10)

    @property
    def group_enable(self) -> int:
        return self.registers[GROUP_ENABLE]

    @property
    def buffer_split(self) -> int:
        return self.registers[BUFFER_SPLIT]

    @property
    def write_recovery(self) -> int:
        """WR to PRE of the same bank: end of the burst plus tWR."""
        return self.write_latency + BEATS_PER_BURST + self.twr

    @property
    def recovery(self) -> int:
        return max(self.tras, self.trtp, self.write_recovery, self.trfc)

    def check_legal(self) -> None:
        fields = {
            "tRCD": self.trcd, "tRP": self.trp, "tRAS": self.tras, "tRC": self.trc,
            "tRRD": self.trrd, "tWR": self.twr, "tRTP": self.trtp, "tRFC": self.trfc,
        }
        for name, value in fields.items():
            if value < 1:
                raise UsageError(f"{name} = {value} is below its legal range")
        if self.tccd_s < 4 or self.tccd_l < 4:
            raise UsageError("tCCD_S and tCCD_L must be 4 or more")
        if not 2 <= self.read_latency <= 31:
            raise UsageError(f"RL = {self.read_latency} is outside 2 to 31")
        # A result slot is free the cycle after its eighth WR is decided. With
        # WL = 31 the next row can then write beat 0 before the drain reads it.
        if not 2 <= self.write_latency <= 30:
            raise UsageError(f"WL = {self.write_latency} is outside 2 to 30")


def later(deadline: int, cycle: int, count: int) -> int:
    """A new start of a rule never shortens the wait that an earlier one left."""
    return max(deadline, cycle + count)


# Commands and messages on the cmd_ ports

@dataclasses.dataclass(frozen=True)
class RowCommand:
    kind: int
    bank: int = 0
    row: int = 0


@dataclasses.dataclass(frozen=True)
class ColumnCommand:
    write: bool
    bank: int
    burst: int
    slot: int
    token: int  # model only: the job, for the buffer content checks
    latency: int = 0  # model only: RL or WL of the decision, for the DRAM's data beats


@dataclasses.dataclass(frozen=True)
class JobMessage:
    buffer: int
    slot: int
    discard: bool
    token: int  # model only


@dataclasses.dataclass(frozen=True)
class IssueRegister:
    row: Optional[RowCommand] = None
    column: Optional[ColumnCommand] = None
    operand: Optional[JobMessage] = None
    result: Optional[JobMessage] = None


IDLE_ISSUE = IssueRegister()


@dataclasses.dataclass(frozen=True)
class PartitionCommand:
    row: Optional[RowCommand] = None
    column: Optional[ColumnCommand] = None


IDLE_COMMAND = PartitionCommand()


@dataclasses.dataclass(frozen=True)
class TopWires:
    """What the partitions see from the top in one cycle."""
    issue: IssueRegister
    read_latency: int
    write_latency: int


@dataclasses.dataclass(frozen=True)
class PartitionEvents:
    slot_free: int
    row_done: int
    drain_ready: int
    fill_ready: int


@dataclasses.dataclass
class Pins:
    """Levels at the top's input pins in one cycle."""
    rst_n: int = 0
    wrstn: int = 0
    host_mode_req: int = 0
    desc_valid: int = 0
    desc_data: int = 0
    operand_ready: list = dataclasses.field(default_factory=lambda: [0] * PARTITIONS)
    result_valid: list = dataclasses.field(default_factory=lambda: [0] * PARTITIONS)


# Top: ingress and descriptor queue

class DescriptorQueue:
    """Ingress register, queue memory and the two-entry prefetch buffer."""

    def __init__(self) -> None:
        self.reset()

    def reset(self) -> None:
        self.desc_ready = False
        self.ingress: Optional[int] = None
        self.memory: collections.deque[int] = collections.deque()
        self.read_in_flight: Optional[int] = None
        self.prefetch: collections.deque[int] = collections.deque()

    @property
    def head(self) -> Optional[int]:
        return self.prefetch[0] if self.prefetch else None

    def empty(self) -> bool:
        ingress_descriptor = self.ingress is not None and not self.ingress >> 63
        return not (ingress_descriptor or self.memory or self.read_in_flight is not None or self.prefetch)

    def step(self, accepted_word: Optional[int], dispatched: bool) -> Optional[int]:
        """Loads the registers at the end of the cycle; returns the packet applied."""
        packet = None
        bypass = None
        memory_write = None
        if self.ingress is not None:
            if self.ingress >> 63:
                packet = self.ingress
            elif not self.memory and self.read_in_flight is None and len(self.prefetch) < PREFETCH_DEPTH:
                bypass = self.ingress
            else:
                memory_write = self.ingress

        # Prefetch occupancy is taken at the start of the cycle, before this cycle's dispatch
        issue_read = (
            memory_write is None
            and bool(self.memory)
            and len(self.prefetch) + (self.read_in_flight is not None) < PREFETCH_DEPTH
        )

        next_prefetch = collections.deque(self.prefetch)
        if dispatched:
            next_prefetch.popleft()
        if self.read_in_flight is not None:
            next_prefetch.append(self.read_in_flight)
        if bypass is not None:
            next_prefetch.append(bypass)
        require(len(next_prefetch) <= PREFETCH_DEPTH, "prefetch buffer overflow")

        next_memory = collections.deque(self.memory)
        next_read = None
        if issue_read:
            next_read = next_memory.popleft()
        if memory_write is not None:
            next_memory.append(memory_write)
        stored = len(next_memory) + (next_read is not None)
        require(stored <= QUEUE_DEPTH, "descriptor queue overflow")

        # A read counts as stored until its data is in the prefetch buffer
        self.desc_ready = stored <= QUEUE_READY_LIMIT
        self.ingress = accepted_word
        self.memory = next_memory
        self.read_in_flight = next_read
        self.prefetch = next_prefetch
        return packet


# Top: jobs, slots and the scheduler

@dataclasses.dataclass(eq=False)
class Job:
    token: int
    direction: int
    group: int
    bank: int
    row: int
    buffer: int
    discard: bool = False
    slot: Optional[int] = None
    opened: bool = False
    columns: int = 0

    @property
    def bank_address(self) -> int:
        return self.group * BANKS_PER_GROUP + self.bank


@dataclasses.dataclass
class Slot:
    state: str = SLOT_FREE
    owner: Optional[Job] = None
    freed_by: list = dataclasses.field(default_factory=lambda: [False] * PARTITIONS)
    done_in: list = dataclasses.field(default_factory=lambda: [False] * PARTITIONS)


@dataclasses.dataclass
class Decision:
    """What the top decides in one cycle."""
    dispatch: Optional[Job] = None
    reservations: list = dataclasses.field(default_factory=list)
    row: Optional[RowCommand] = None
    row_group: Optional[int] = None
    column: Optional[ColumnCommand] = None
    column_group: Optional[int] = None
    booking_blocked: list = dataclasses.field(default_factory=list)


class Top:
    def __init__(self, buffers: int, revision: Optional[str] = None) -> None:
        require(2 <= buffers <= 4, "STAGING_BUFFERS is 2 to 4")
        require(revision is None or revision in REVISIONS, f"unknown revision {revision}")
        self.buffers = buffers
        self.revision = revision
        self.config = Configuration()
        self.queue = DescriptorQueue()
        self.next_token = 0
        self.log: list[tuple] = []
        self.reset()

    def reset(self) -> None:
        self.config.reset()
        self.queue.reset()
        self.host_request = 0
        self.host_ack = False
        self.mode = MODE_RECOVERY
        self.recovery_elapsed = 0
        self.after_reset = True
        self.prea_cycle: Optional[int] = None
        self.issue = IDLE_ISSUE
        self.error_clear = 0
        self.excluded = 0
        self.exclusion_clear = 0
        self.group_queues = [collections.deque() for _ in range(GROUPS)]
        self.reservation_queues = [collections.deque(), collections.deque()]
        self.slots = [[Slot() for _ in range(SLOTS)] for _ in range(self.buffers)]
        self.row_pointer = 0
        self.column_pointer = 0
        # First decision cycle that each DRAM timing rule allows. The lengths
        # come from the registers of the cycle in which the starting command
        # is decided, so a later timing write leaves a running rule alone.
        self.act_after_pre = [0] * BANKS      # tRP
        self.act_after_act = [0] * BANKS      # tRC
        self.act_after_any_act = 0            # tRRD
        self.pre_after_act = [0] * BANKS      # tRAS
        self.pre_after_rd = [0] * BANKS       # tRTP
        self.pre_after_wr = [0] * BANKS       # WL + 4 + tWR
        self.column_after_act = [0] * BANKS   # tRCD
        self.column_in_group = [0] * GROUPS   # tCCD_L
        self.rd_after_rd = 0                  # tCCD_S
        self.wr_after_wr = 0                  # tCCD_S
        self.booked = [set() for _ in range(self.buffers)]

    def admitted(self) -> int:
        """Groups whose head descriptor becomes a row job at dispatch."""
        return self.config.group_enable & ~self.excluded

    def exclude(self, reports: list) -> None:
        """Exclusion bits at the end of the cycle. A report sets its group's bit and wins
        over a clear of it in the same cycle. Core reset clears them all after this."""
        found = 0
        for report in reports:
            if report is not None and report.uncorrectable:
                found |= 1 << (report.bank >> 2)
        self.excluded = found | (self.excluded & ~self.exclusion_clear)

    def wires(self) -> TopWires:
        return TopWires(self.issue, self.config.read_latency, self.config.write_latency)

    def idle(self) -> bool:
        """No job in flight on the top's side: the rule for timing register writes."""
        return (
            self.queue.empty()
            and not any(self.group_queues)
            and not any(self.reservation_queues)
            and all(slot.state == SLOT_FREE for pair in self.slots for slot in pair)
            and self.issue == IDLE_ISSUE
            and not any(self.booked)
        )

    # Slot state as seen in a cycle

    def slot_free_now(self, buffer: int, slot: int, events: list[PartitionEvents]) -> bool:
        entry = self.slots[buffer][slot]
        if entry.state == SLOT_FREE:
            return True
        if entry.state != SLOT_HELD_FOR_PARTITIONS:
            return False
        bit = 1 << slot_index(buffer, slot)
        return all(bool(events[pc].slot_free & bit) or entry.freed_by[pc] for pc in range(PARTITIONS))

    def row_complete(self, job: Job, events: list[PartitionEvents]) -> bool:
        if job.slot is None:
            return False
        entry = self.slots[job.buffer][job.slot]
        bit = 1 << slot_index(job.buffer, job.slot)
        return all(bool(events[pc].row_done & bit) or entry.done_in[pc] for pc in range(PARTITIONS))

    def promotion(self, group: int) -> Optional[Job]:
        """The result job that moves to the head of its group queue at the end of this cycle.

        Taken from the state at the start of the cycle: under BUFFER_SPLIT, the oldest job with a
        slot behind a head without one, if it is a result job whose row done events have been seen
        from every partition in earlier cycles and no job ahead of it has its bank and row.
        """
        queue = self.group_queues[group]
        if not queue or queue[0].slot is not None:
            return None
        for index in range(1, len(queue)):
            job = queue[index]
            if job.slot is None:
                continue
            if job.direction != RESULT or not (self.config.buffer_split >> job.buffer) & 1:
                return None
            entry = self.slots[job.buffer][job.slot]
            if entry.state != SLOT_HELD_FOR_DRAIN or entry.owner is not job or not all(entry.done_in):
                return None
            ahead = list(queue)[:index]
            if any(other.bank == job.bank and other.row == job.row for other in ahead):
                return None
            return job
        return None

    # Candidates of the command decision

    def act_candidate(self, job: Job, cycle: int, events: list[PartitionEvents]) -> bool:
        if job.opened:
            return False
        if job.direction == READ and job.slot is None:
            return False
        if job.direction == RESULT and not self.row_complete(job, events):
            return False
        bank = job.bank_address
        return (
            cycle >= self.act_after_pre[bank]
            and cycle >= self.act_after_act[bank]
            and cycle >= self.act_after_any_act
        )

    def pre_candidate(self, job: Job, cycle: int) -> bool:
        if not job.opened or job.columns < BURSTS_PER_ROW:
            return False
        bank = job.bank_address
        if cycle < self.pre_after_act[bank]:
            return False
        if job.direction == READ:
            return cycle >= self.pre_after_rd[bank]
        return cycle >= self.pre_after_wr[bank]

    def column_cycles(self, write: bool, cycle: int) -> range:
        if write:
            first = cycle + self.config.write_latency + 1
        else:
            first = cycle + self.config.read_latency + 7
        return range(first, first + BEATS_PER_BURST)

    def column_candidate(self, job: Job, cycle: int, events: list[PartitionEvents]) -> tuple[bool, bool]:
        """(candidate, blocked by the port booking alone)."""
        if not job.opened or job.columns >= BURSTS_PER_ROW:
            return False, False
        write = job.direction == RESULT
        same_kind = self.wr_after_wr if write else self.rd_after_rd
        timing = (
            cycle >= self.column_after_act[job.bank_address]
            and cycle >= self.column_in_group[job.group]
            and cycle >= same_kind
        )
        if job.columns == 0:
            bit = 1 << job.buffer
            if write:
                timing = timing and all(events[pc].drain_ready & bit for pc in range(PARTITIONS))
            else:
                timing = timing and all(events[pc].fill_ready & bit for pc in range(PARTITIONS))
        if not timing:
            return False, False
        booked = self.booked[job.buffer]
        port_free = not any(c in booked for c in self.column_cycles(write, cycle))
        return port_free, not port_free

    def banks_quiet(self, cycle: int) -> bool:
        """Every bank may take a PREA: tRAS, tRTP and write recovery have passed."""
        return all(
            cycle >= self.pre_after_act[bank]
            and cycle >= self.pre_after_rd[bank]
            and cycle >= self.pre_after_wr[bank]
            for bank in range(BANKS)
        )

    @staticmethod
    def rotate(pointer: int, candidates: Iterable[int]) -> Optional[int]:
        chosen = set(candidates)
        for offset in range(GROUPS):
            group = (pointer + offset) % GROUPS
            if group in chosen:
                return group
        return None

    # One cycle

    def decide(self, cycle: int, events: list[PartitionEvents]) -> Decision:
        decision = Decision()
        config = self.config

        # Dispatch of the head descriptor
        word = self.queue.head
        if word is not None:
            direction = field(word, 62, 1)
            group = field(word, 18, 2)
            retired = not (self.admitted() >> group) & 1
            room = len(self.reservation_queues[direction]) < RESERVATION_DEPTH
            if not retired:
                room = room and len(self.group_queues[group]) < GROUP_QUEUE_DEPTH
            if room:
                decision.dispatch = Job(
                    token=self.next_token, direction=direction, group=group,
                    bank=field(word, 16, 2), row=field(word, 0, 14),
                    buffer=buffer_of_group(group, self.buffers), discard=retired,
                )

        # Slot reservation, read direction first
        taken = set()
        for direction in (READ, RESULT):
            if not self.reservation_queues[direction]:
                continue
            job = self.reservation_queues[direction][0]
            if (config.buffer_split >> job.buffer) & 1:
                choices = [0] if direction == READ else [1]
            else:
                choices = [0, 1]
            for slot in choices:
                if (job.buffer, slot) not in taken and self.slot_free_now(job.buffer, slot, events):
                    taken.add((job.buffer, slot))
                    decision.reservations.append((job, slot))
                    break

        # Row and column commands
        if self.mode == MODE_HOST:
            return decision
        if self.mode == MODE_RECOVERY:
            # Compared with the registers of this cycle, so a packet during the recovery counts
            if self.recovery_elapsed >= self.recovery_length():
                decision.row = RowCommand(ROW_PREA)
            return decision
        if self.mode == MODE_SETTLE:
            return decision
        if self.host_request:
            if self.banks_quiet(cycle):
                decision.row = RowCommand(ROW_PREA)
            return decision

        row_candidates = {}
        column_candidates = {}
        for group in range(GROUPS):
            if not self.group_queues[group]:
                continue
            job = self.group_queues[group][0]
            if self.act_candidate(job, cycle, events):
                row_candidates[group] = RowCommand(ROW_ACT, job.bank_address, job.row)
            elif self.pre_candidate(job, cycle):
                row_candidates[group] = RowCommand(ROW_PRE, job.bank_address)
            candidate, blocked = self.column_candidate(job, cycle, events)
            if candidate:
                write = job.direction == RESULT
                column_candidates[group] = ColumnCommand(
                    write, job.bank_address, job.columns, job.slot, job.token,
                    config.write_latency if write else config.read_latency,
                )
            elif blocked:
                decision.booking_blocked.append(group)

        group = self.rotate(self.row_pointer, row_candidates)
        if group is not None:
            decision.row = row_candidates[group]
            decision.row_group = group
        # A row whose columns have started goes before rows that have not, so
        # that its eight bursts stay together and its buffer sees one 32-cycle
        # fill or drain window. Plain rotation interleaves two open read rows,
        # and the schedule then settles near two thirds of the full rate.
        started = {g: command for g, command in column_candidates.items() if command.burst > 0}
        if started:
            column_candidates = started
        group = self.rotate(self.column_pointer, column_candidates)
        if group is not None:
            decision.column = column_candidates[group]
            decision.column_group = group
        return decision

    def recovery_length(self) -> int:
        return RESET_RECOVERY if self.after_reset else self.config.recovery

    def precharge_length(self) -> int:
        """tRP after the PREA that ends a recovery, and the host_mode_ack delay."""
        return RESET_PRECHARGE if self.after_reset else self.config.trp

    def step(self, cycle: int, pins: Pins, accepted: bool, events: list[PartitionEvents],
             partitions_idle: bool, check_usage: bool = True) -> Decision:
        config = self.config
        ingress = self.queue.ingress
        if check_usage and ingress is not None and ingress >> 63 and field(ingress, 32, 8) in TIMING_REGISTERS:
            if not (partitions_idle and self.idle()):
                raise UsageError(f"cycle {cycle}: timing register written while a job is in flight")
        promoted = [self.promotion(group) for group in range(GROUPS)]
        decision = self.decide(cycle, events)
        reserved = {(job.buffer, slot): job for job, slot in decision.reservations}

        # Slot states
        for buffer in range(self.buffers):
            for slot in range(SLOTS):
                entry = self.slots[buffer][slot]
                bit = 1 << slot_index(buffer, slot)
                for pc in range(PARTITIONS):
                    if events[pc].slot_free & bit:
                        require(entry.state == SLOT_HELD_FOR_PARTITIONS, f"slot free event for {buffer}.{slot} not held")
                    if events[pc].row_done & bit:
                        require(entry.state == SLOT_HELD_FOR_DRAIN, f"row done event for {buffer}.{slot} not held")
                if (buffer, slot) in reserved:
                    job = reserved[(buffer, slot)]
                    other = self.slots[buffer][1 - slot]
                    split = (config.buffer_split >> buffer) & 1
                    if check_usage and not split and other.state != SLOT_FREE and other.owner.direction != job.direction:
                        raise UsageError(f"buffer {buffer} serves both directions without BUFFER_SPLIT")
                    held = SLOT_HELD_FOR_PARTITIONS if job.direction == READ or job.discard else SLOT_HELD_FOR_DRAIN
                    self.slots[buffer][slot] = Slot(held, job)
                elif entry.state == SLOT_HELD_FOR_PARTITIONS:
                    if self.slot_free_now(buffer, slot, events):
                        self.slots[buffer][slot] = Slot()
                    else:
                        for pc in range(PARTITIONS):
                            entry.freed_by[pc] = entry.freed_by[pc] or bool(events[pc].slot_free & bit)
                elif entry.state == SLOT_HELD_FOR_DRAIN:
                    for pc in range(PARTITIONS):
                        entry.done_in[pc] = entry.done_in[pc] or bool(events[pc].row_done & bit)

        # Reservations leave their queue and send their job message
        operand_message = None
        result_message = None
        for job, slot in decision.reservations:
            self.reservation_queues[job.direction].popleft()
            job.slot = slot
            self.log.append((cycle, "reserve", job))
            message = JobMessage(job.buffer, slot, job.discard, job.token)
            if job.direction == READ:
                operand_message = message
            else:
                result_message = message

        # Dispatch
        job = decision.dispatch
        if job is not None:
            self.next_token += 1
            self.reservation_queues[job.direction].append(job)
            if not job.discard:
                self.group_queues[job.group].append(job)
            self.log.append((cycle, "dispatch", job))

        # Row command
        row = decision.row
        if row is not None and row.kind == ROW_PREA:
            precharge = self.precharge_length()
            for bank in range(BANKS):
                self.act_after_pre[bank] = later(self.act_after_pre[bank], cycle, precharge)
            # The PREA closes every open row. A head job whose eight columns are
            # decided is finished, and the others open their row again.
            for queue in self.group_queues:
                if queue:
                    head = queue[0]
                    if head.columns == BURSTS_PER_ROW:
                        queue.popleft()
                    else:
                        head.opened = False
            if self.mode == MODE_RECOVERY and not self.host_request:
                self.mode = MODE_SETTLE if self.after_reset else MODE_NORMAL
            else:
                self.mode = MODE_HOST
            self.prea_cycle = cycle
        elif row is not None:
            group = decision.row_group
            head = self.group_queues[group][0]
            if row.kind == ROW_ACT:
                head.opened = True
                self.act_after_act[row.bank] = cycle + config.trc
                self.act_after_any_act = cycle + config.trrd
                self.pre_after_act[row.bank] = cycle + config.tras
                self.column_after_act[row.bank] = cycle + config.trcd
            else:
                self.act_after_pre[row.bank] = later(self.act_after_pre[row.bank], cycle, config.trp)
                self.group_queues[group].popleft()
            self.row_pointer = (group + 1) % GROUPS
        if row is not None:
            self.log.append((cycle, "row", row))

        # Column command
        column = decision.column
        if column is not None:
            group = decision.column_group
            head = self.group_queues[group][0]
            head.columns += 1
            self.column_in_group[group] = cycle + config.tccd_l
            if column.write:
                self.pre_after_wr[column.bank] = cycle + config.write_recovery
                self.wr_after_wr = cycle + config.tccd_s
            else:
                self.pre_after_rd[column.bank] = cycle + config.trtp
                self.rd_after_rd = cycle + config.tccd_s
            self.booked[head.buffer].update(self.column_cycles(column.write, cycle))
            if column.write and head.columns == BURSTS_PER_ROW:
                self.slots[head.buffer][head.slot] = Slot()
            self.column_pointer = (group + 1) % GROUPS
            self.log.append((cycle, "column", column))
        for booked in self.booked:
            booked.discard(cycle)

        # Complete result rows move to the head, past reads that wait for their slot
        for group, job in enumerate(promoted):
            if job is not None:
                queue = self.group_queues[group]
                require(not queue[0].opened, "promotion past an open row")
                queue.remove(job)
                queue.appendleft(job)
                self.log.append((cycle, "promote", job))

        # Host mode and recovery
        if self.mode == MODE_RECOVERY and row is None:
            # Elapsed count saturates at the largest recovery (tRFC is 10 bits)
            self.recovery_elapsed = min(self.recovery_elapsed + 1, RESET_RECOVERY)
        elif self.mode == MODE_SETTLE and row is None:
            # Nothing is decided until tRP of the reset PREA has passed, a host request included
            if cycle + 1 >= self.prea_cycle + RESET_PRECHARGE:
                self.mode = MODE_NORMAL
                self.after_reset = False
        elif self.mode == MODE_HOST and row is None and not self.host_request:
            if check_usage and not self.host_ack:
                raise UsageError(f"cycle {cycle}: host request fell before host_mode_ack rose")
            self.mode = MODE_RECOVERY
            self.recovery_elapsed = 1
            self.after_reset = False
            self.prea_cycle = None
        # The tRP of this cycle decides the rise only. Once high, the ack stays until the request falls.
        self.host_ack = self.mode == MODE_HOST and (
            self.host_ack or cycle + 1 >= self.prea_cycle + 3 + self.precharge_length())
        self.host_request = pins.host_mode_req

        self.issue = IssueRegister(row, column, operand_message, result_message)

        # Ingress, queue and configuration packets
        word = pins.desc_data if accepted else None
        packet = self.queue.step(word, decision.dispatch is not None)
        self.error_clear = 0
        self.exclusion_clear = 0
        if packet is not None:
            address = field(packet, 32, 8)
            if address == ERROR_CLEAR:
                self.error_clear = field(packet, 0, 2)
            elif address == EXCLUSION_CLEAR and self.revision == EXCLUSION:
                self.exclusion_clear = field(packet, 0, GROUPS)
            config.write(address, field(packet, 0, 32))
            if check_usage:
                config.check_legal()
            self.log.append((cycle, "packet", address, field(packet, 0, 32)))
        return decision


# Partition

@dataclasses.dataclass(eq=False)
class PartitionJob:
    buffer: int
    slot: int
    discard: bool
    token: int
    beats: int = 0


@dataclasses.dataclass(frozen=True)
class PortAccess:
    kind: str  # "fill" (DRAM read data) or "drain" (DRAM write data)
    slot: int
    beat: int
    token: int


class Partition:
    def __init__(self, pc: int, buffers: int) -> None:
        self.pc = pc
        self.buffers = buffers
        # Cycles in which a result fill took the port from a complete operand row
        self.fill_over_drain: list[int] = []
        self.reset()

    def reset(self) -> None:
        self.command_register = IDLE_COMMAND
        self.dram_pins = IDLE_COMMAND
        self.port_schedule: dict[tuple[int, int], PortAccess] = {}
        self.fills = [[0] * SLOTS for _ in range(self.buffers)]
        self.operand_jobs: collections.deque[PartitionJob] = collections.deque()
        self.operand_fifo = 0
        self.operand_read_in_flight = False
        self.operand_queue: collections.deque[int] = collections.deque()
        self.operand_in_flight = 0
        self.delivered = None
        self.result_jobs: collections.deque[PartitionJob] = collections.deque()
        self.result_pin = False
        self.result_fifo = 0
        self.result_ready = False
        self.slot_free = 0
        self.row_done = 0
        self.drain_ready = 0
        self.fill_ready = 0
        self.results_taken = 0
        self.buffer_data: list[dict[int, int]] = [dict() for _ in range(self.buffers)]
        # Decoded read beats by the cycle of their fill write, and drained beats by
        # the cycle in which they are at dram_wdata
        self.fill_data: dict[tuple[int, int], int] = {}
        self.wdata: dict[int, int] = {}
        # Buffer contents for the hazard checks: address -> (job token, read since written)
        self.contents: list[dict[int, tuple[int, bool]]] = [dict() for _ in range(self.buffers)]

    def events(self) -> PartitionEvents:
        return PartitionEvents(self.slot_free, self.row_done, self.drain_ready, self.fill_ready)

    @property
    def operand_valid(self) -> bool:
        return self.operand_fifo > 0

    def idle(self) -> bool:
        return (
            not self.operand_jobs and not self.result_jobs and not self.port_schedule
            and self.operand_fifo == 0 and not self.operand_read_in_flight
            and self.command_register == IDLE_COMMAND and self.dram_pins == IDLE_COMMAND
        )

    def write_buffer(self, buffer: int, address: int, token: int, what: str) -> None:
        previous = self.contents[buffer].get(address)
        require(previous is None or previous[1], f"pc{self.pc} {what} overwrites unread beat {buffer}:{address}")
        self.contents[buffer][address] = (token, False)

    def read_buffer(self, buffer: int, address: int, token: int, what: str) -> None:
        entry = self.contents[buffer].get(address)
        require(entry is not None and entry[0] == token and not entry[1],
                f"pc{self.pc} {what} reads beat {buffer}:{address} before its row wrote it")
        self.contents[buffer][address] = (token, True)

    def drain_ready_next(self, write_latency: int) -> int:
        """evt_drain_ready from the result jobs as they stand at the end of the cycle."""
        first = self.result_jobs[0] if self.result_jobs else None
        second = self.result_jobs[1] if len(self.result_jobs) > 1 else None
        ready = 0
        for buffer in range(self.buffers):
            # A discarded job writes nothing, so it counts as using no buffer
            first_uses = first is not None and not first.discard and first.buffer == buffer
            second_uses = second is not None and not second.discard and second.buffer == buffer
            if first_uses and BEATS_PER_ROW - first.beats <= write_latency + 1:
                ready |= 1 << buffer
            elif not first_uses and not second_uses:
                ready |= 1 << buffer
        return ready

    def fill_ready_next(self, read_latency: int) -> int:
        """evt_fill_ready from the operand jobs as they stand at the end of the cycle."""
        ready = (1 << self.buffers) - 1
        for buffer in range(self.buffers):
            # A filled row behind a row of the same buffer that still waits for
            # its fill is read after that fill, so it holds back nothing.
            waiting_ahead = False
            for index, job in enumerate(self.operand_jobs):
                if job.discard or job.buffer != buffer:
                    continue
                filled = self.fills[buffer][job.slot] == BEATS_PER_ROW
                if not filled:
                    waiting_ahead = True
                elif not waiting_ahead and (index > 0 or BEATS_PER_ROW - job.beats > read_latency + 7):
                    ready &= ~(1 << buffer)
        return ready

    def step(self, cycle: int, wires: TopWires, operand_ready: int, result_valid: int) -> tuple[bool, bool]:
        """One cycle; returns (operand beat delivered, result beat accepted)."""
        dram_use = [self.port_schedule.get((cycle, buffer)) for buffer in range(self.buffers)]

        # Result stream: the FIFO head goes to the oldest result job
        result_job = self.result_jobs[0] if self.result_jobs else None
        result_pop = False
        result_write = False
        if self.result_fifo and result_job is not None:
            if result_job.discard:
                result_pop = True
            elif dram_use[result_job.buffer] is None:
                result_pop = True
                result_write = True

        # Operand stream: the oldest operand job reads its next beat
        operand_job = self.operand_jobs[0] if self.operand_jobs else None
        operand_read = False
        if operand_job is not None:
            buffer = operand_job.buffer
            complete = operand_job.discard or self.fills[buffer][operand_job.slot] == BEATS_PER_ROW
            # A result fill of the same buffer wins the port over the operand drain
            port_free = operand_job.discard or (
                dram_use[buffer] is None and not (result_write and result_job.buffer == buffer)
            )
            room = self.operand_fifo + self.operand_read_in_flight < OPERAND_FIFO_DEPTH
            operand_read = complete and port_free and room
            if complete and room and not port_free and dram_use[buffer] is None:
                self.fill_over_drain.append(cycle)

        operand_transfer = self.operand_valid and bool(operand_ready)
        result_transfer = bool(result_valid) and self.result_ready

        # Buffer port of the cycle
        for buffer in range(self.buffers):
            access = dram_use[buffer]
            if access is None:
                continue
            address = 32 * access.slot + access.beat
            if access.kind == "fill":
                self.write_buffer(buffer, address, access.token, "DRAM fill")
                self.fills[buffer][access.slot] += 1
                self.buffer_data[buffer][address] = self.fill_data.pop((cycle, buffer))
            else:
                self.read_buffer(buffer, address, access.token, "write drain")
                self.wdata[cycle + 2] = self.buffer_data[buffer][address]
            del self.port_schedule[(cycle, buffer)]
        operand_data = 0
        if operand_read and not operand_job.discard:
            address = 32 * operand_job.slot + operand_job.beats
            self.read_buffer(operand_job.buffer, address, operand_job.token, "operand drain")
            operand_data = self.buffer_data[operand_job.buffer][address]
        if result_write:
            address = 32 * result_job.slot + result_job.beats
            self.write_buffer(result_job.buffer, address, result_job.token, "result fill")
            self.buffer_data[result_job.buffer][address] = result_beat(self.pc, self.results_taken)

        # Operand job and FIFO
        slot_free = 0
        row_done = 0
        if operand_read:
            operand_job.beats += 1
            if operand_job.beats == BEATS_PER_ROW:
                self.operand_jobs.popleft()
                slot_free |= 1 << slot_index(operand_job.buffer, operand_job.slot)
                self.fills[operand_job.buffer][operand_job.slot] = 0
        self.operand_fifo += self.operand_read_in_flight - operand_transfer
        require(0 <= self.operand_fifo <= OPERAND_FIFO_DEPTH, f"pc{self.pc} operand FIFO out of range")
        self.delivered = self.operand_queue.popleft() if operand_transfer else None
        if self.operand_read_in_flight:
            self.operand_queue.append(self.operand_in_flight)
        require(len(self.operand_queue) == self.operand_fifo, f"pc{self.pc} operand data out of step")
        self.operand_read_in_flight = operand_read
        self.operand_in_flight = operand_data
        require(all(fill_cycle > cycle for fill_cycle, _ in self.fill_data), f"pc{self.pc} read beat without its fill")

        # Result job, FIFO, pin register and ready
        if result_pop:
            self.results_taken += 1
            result_job.beats += 1
            if result_job.beats == BEATS_PER_ROW:
                self.result_jobs.popleft()
                bit = 1 << slot_index(result_job.buffer, result_job.slot)
                if result_job.discard:
                    slot_free |= bit
                else:
                    row_done |= bit
        self.result_fifo += self.result_pin - result_pop
        require(0 <= self.result_fifo <= RESULT_FIFO_DEPTH, f"pc{self.pc} result FIFO out of range")
        self.result_pin = result_transfer
        self.result_ready = self.result_fifo + self.result_pin <= RESULT_FIFO_DEPTH - 1

        # Job messages enter the job lists at the end of the cycle they are at the pins
        issue = wires.issue
        if issue.operand is not None:
            message = issue.operand
            self.operand_jobs.append(PartitionJob(message.buffer, message.slot, message.discard, message.token))
        if issue.result is not None:
            message = issue.result
            self.result_jobs.append(PartitionJob(message.buffer, message.slot, message.discard, message.token))

        # Events
        self.slot_free = slot_free
        self.row_done = row_done
        self.drain_ready = self.drain_ready_next(wires.write_latency)
        self.fill_ready = self.fill_ready_next(wires.read_latency)

        # Command register and DRAM pins. The command register books the buffer
        # port cycles of its burst, which may start in the next cycle when WL is 2.
        column = self.command_register.column
        if column is not None:
            pins_cycle = cycle + 1
            buffer = buffer_of_group(column.bank // BANKS_PER_GROUP, self.buffers)
            if column.write:
                first = pins_cycle + wires.write_latency - 2
                kind = "drain"
            else:
                first = pins_cycle + wires.read_latency + 4
                kind = "fill"
            for beat in range(BEATS_PER_BURST):
                key = (first + beat, buffer)
                require(key not in self.port_schedule, f"pc{self.pc} DRAM fill and write drain meet on buffer {buffer}")
                self.port_schedule[key] = PortAccess(kind, column.slot, BEATS_PER_BURST * column.burst + beat, column.token)
        self.dram_pins = self.command_register
        self.command_register = PartitionCommand(issue.row, issue.column)
        return operand_transfer, result_transfer


# Data functions of tests/cases/README.rst

WORD_MASK = 0xFFFFFFFF


def dram_initial(pc: int, bank: int, row: int, beat: int) -> int:
    data = 0
    for word in range(8):
        plain = pc << 30 | bank << 26 | row << 12 | beat << 7 | word << 4 | 0x5
        data |= (plain ^ (0x9E3779B9 * (word + 1)) & WORD_MASK) << (32 * word)
    return data


def result_beat(pc: int, index: int) -> int:
    data = 0
    for word in range(8):
        plain = 0xA5 << 24 | pc << 22 | (index & 0x7FFFF) << 3 | word
        data |= (plain ^ (0x7F4A7C15 * (word + 3)) & WORD_MASK) << (32 * word)
    return data


def beat_checksum(data: int) -> int:
    """CRC-32 of IEEE 802.3 over the 32 bytes of a beat, byte j being bits [8j+7:8j]."""
    return zlib.crc32(data.to_bytes(32, "little"))


# DRAM contents

@dataclasses.dataclass(frozen=True)
class Report:
    pc: int
    uncorrectable: bool
    bank: int
    row: int
    beat: int
    symbol: int


class Dram:
    """Stored beats of one pseudo-channel as the testbench's DRAM model keeps them: the
    data last written (or dram_initial), and the error pattern that injections have
    XORed into the codeword since. The code is linear, so the decoder's outcome and
    its change to the data depend on the pattern alone."""

    def __init__(self, pc: int) -> None:
        self.pc = pc
        self.patterns: dict[tuple[int, int, int], int] = {}
        self.data: dict[tuple[int, int, int], int] = {}
        # Beats last written by a burst that core reset cut short hold no defined word
        self.undefined: set[tuple[int, int, int]] = set()

    def inject(self, value: int) -> None:
        key = (field(value, 47, 4), field(value, 33, 14), field(value, 28, 5))
        symbols = (field(value, 22, 6), field(value, 16, 6))
        if max(symbols) >= rs_code.WORD_SYMBOLS:
            raise UsageError(f"pc{self.pc} error injection names symbol {max(symbols)}")
        pattern = self.patterns.get(key, 0)
        pattern ^= field(value, 8, 8) << (rs_code.SYMBOL_BITS * symbols[0])
        pattern ^= field(value, 0, 8) << (rs_code.SYMBOL_BITS * symbols[1])
        self.patterns[key] = pattern

    def write(self, key: tuple[int, int, int], data: Optional[int]) -> None:
        self.patterns.pop(key, None)
        if data is not None:
            self.undefined.discard(key)
            self.data[key] = data
        else:
            self.undefined.add(key)
            self.data.pop(key, None)

    def read(self, key: tuple[int, int, int], cycle: int) -> tuple[int, Optional[Report]]:
        """Decoded data of the beat and its report."""
        if key in self.undefined:
            raise UsageError(f"cycle {cycle}: pc{self.pc} reads bank {key[0]} row {key[1]} beat {key[2]}, "
                             f"whose write core reset cut short")
        data = self.data.get(key)
        if data is None:
            data = dram_initial(self.pc, *key)
        pattern = self.patterns.get(key, 0)
        if not pattern:
            return data, None
        decoded = rs_code.decode(pattern)
        report = Report(self.pc, decoded.uncorrectable, key[0], key[1], key[2], decoded.symbol)
        return data ^ decoded.data, report


# Error collector and the clk side of the log

LOG_ENTRIES = 32
LOG_POINTER_MASK = 2 * LOG_ENTRIES - 1
COUNTER_MAX = (1 << 13) - 1

ENTRY_CORRECTED = 0
ENTRY_UNCORRECTABLE = 1
ENTRY_RETIRED = 2

CLEARED_BY_PACKET = 1
CLEARED_BY_CORE_RESET = 2
CLEARED_BY_WRCK_RESET = 3


def entry_bits(kind: int, pc: int, bank: int, row: int, beat: int, symbol: int, count: int) -> int:
    return kind << 44 | pc << 42 | bank << 38 | row << 24 | beat << 19 | symbol << 13 | count


@dataclasses.dataclass(frozen=True)
class RetiredReport:
    bank: int
    row: int
    direction: int


class ErrorCollector:
    def __init__(self) -> None:
        self.storage = [0] * LOG_ENTRIES
        self.entries: list[tuple[int, int]] = []     # (cycle, entry) in write order
        self.losses: list[tuple[int, int, bool]] = []  # (cycle, sources, flag set)
        self.clears: list[tuple[int, int]] = []      # (cycle, cause) of a set flag
        # Each domain's reset seen through the other's synchronizer starts asserted
        self.wrck_reset_seen = [True, True]
        self.read_pointer_seen = [0, 0]
        self.reset()

    def reset(self) -> None:
        self.counters = [[0] * GROUPS for _ in range(PARTITIONS)]
        self.held: list[Optional[Report]] = [None] * PARTITIONS
        self.retired_held: Optional[RetiredReport] = None
        self.clear_log()

    def clear_log(self) -> None:
        self.overflow = False
        self.write_pointer = 0
        self.write_gray = 0   # binary value of the Gray register that crosses to wrck

    def full(self) -> bool:
        return (self.write_pointer - self.read_pointer_seen[1]) & LOG_POINTER_MASK == LOG_ENTRIES

    def step(self, cycle: int, reports: list[Optional[Report]], retired: Optional[RetiredReport],
             error_clear: int, core_reset: bool, read_pointer: int, wrck_reset: bool) -> None:
        """One cycle. read_pointer and wrck_reset are the wrck side's registers at the end of
        the cycle, which the synchronizers take in."""
        log_reset = core_reset or self.wrck_reset_seen[1]

        offered = [report is not None and (report.uncorrectable or self.counters[pc][report.bank >> 2] == 0)
                   for pc, report in enumerate(reports)]

        # Log write: uncorrectable pc0 to pc3, retired job, corrected pc0 to pc3
        writer = None
        if not log_reset and not self.full():
            order = [pc for pc in range(PARTITIONS) if self.held[pc] is not None and self.held[pc].uncorrectable]
            if self.retired_held is not None:
                order.append("retired")
            order += [pc for pc in range(PARTITIONS) if self.held[pc] is not None and not self.held[pc].uncorrectable]
            writer = order[0] if order else None
        if writer == "retired":
            held = self.retired_held
            entry = entry_bits(ENTRY_RETIRED, 0, held.bank, held.row, held.direction, 0, 0)
        elif writer is not None:
            held = self.held[writer]
            kind = ENTRY_UNCORRECTABLE if held.uncorrectable else ENTRY_CORRECTED
            entry = entry_bits(kind, writer, held.bank, held.row, held.beat, 0 if held.uncorrectable else held.symbol,
                               self.counters[writer][held.bank >> 2])
        if writer is not None:
            self.storage[self.write_pointer % LOG_ENTRIES] = entry
            self.entries.append((cycle, entry))

        # Held registers take an offer when empty or written now. Otherwise it is lost.
        lost = 0
        for pc in range(PARTITIONS):
            if offered[pc] and self.held[pc] is not None and writer != pc:
                lost |= 1 << pc
            elif offered[pc]:
                self.held[pc] = reports[pc]
            elif writer == pc:
                self.held[pc] = None
        if retired is not None and self.retired_held is not None and writer != "retired":
            lost |= 1 << PARTITIONS
        elif retired is not None:
            self.retired_held = retired
        elif writer == "retired":
            self.retired_held = None

        # Counters, then ERROR_CLEAR. A flag clear loses to a loss in the same cycle.
        for pc, report in enumerate(reports):
            if report is not None and not report.uncorrectable:
                group = report.bank >> 2
                self.counters[pc][group] = min(self.counters[pc][group] + 1, COUNTER_MAX)
        if error_clear & 1:
            self.counters = [[0] * GROUPS for _ in range(PARTITIONS)]
        if lost:
            self.losses.append((cycle, lost, not log_reset))
        was_set = self.overflow
        cause = CLEARED_BY_PACKET
        if log_reset:
            cause = CLEARED_BY_CORE_RESET if core_reset else CLEARED_BY_WRCK_RESET
            self.overflow = False
        elif lost:
            self.overflow = True
        elif error_clear & 2:
            self.overflow = False
        if was_set and not self.overflow:
            self.clears.append((cycle, cause))

        # The Gray pointer follows the binary one a cycle later, so an entry is in the
        # log before the pointer that covers it moves
        self.write_gray = self.write_pointer
        if writer is not None:
            self.write_pointer = (self.write_pointer + 1) & LOG_POINTER_MASK

        if log_reset:
            self.clear_log()
        if core_reset:
            self.reset()
        self.read_pointer_seen = [read_pointer, self.read_pointer_seen[0]]
        self.wrck_reset_seen = [wrck_reset, self.wrck_reset_seen[0]]


# IEEE 1500 side and the testbench's LOG_READ driver

# The testbench's clocks (tb/kamnik_dma_tb.sv): clk rises first at half its period, and
# wrck rises at 7.3 ns and every 20 ns after. The log read side is modelled for these.
BENCH_CLK_PS = 1250
BENCH_WRCK_PHASE_PS = 7300
BENCH_WRCK_HALF_PS = 10000
BENCH_RESET_NEAR = 96       # clk cycles after core reset in which the bench's driver counts as disturbed

INSTRUCTION_BYPASS = 0
INSTRUCTION_LOG_READ = 1
LOG_READ_BITS = 48

# What the bench presents for one wrck edge: (select WIR, capture, shift, update, serial in)
WSP_IDLE = (0, 0, 0, 0, 0)
WSP_CAPTURE_DATA = (0, 1, 0, 0, 0)
WSP_SHIFT_DATA = (0, 0, 1, 0, 0)
# After wrck reset: WBY captures, shifts and captures again, then LOG_READ goes into
# the WIR and is read back (tb/wsp_driver.sv)
WSP_LOAD_INSTRUCTION = (
    (0, 1, 0, 0, 0), (0, 0, 1, 0, 1), (0, 1, 0, 0, 0),
    (1, 0, 1, 0, INSTRUCTION_LOG_READ & 1), (1, 0, 1, 0, INSTRUCTION_LOG_READ >> 1),
    (1, 0, 0, 1, 0), (1, 1, 0, 0, 0), (1, 0, 1, 0, 0),
)


def bench_cycle(time_ps: int) -> int:
    """The clk cycle of the testbench in which a time falls."""
    offset = time_ps - BENCH_CLK_PS // 2
    require(offset % BENCH_CLK_PS != 0, f"a wrck edge at {time_ps} ps meets a clk edge")
    return offset // BENCH_CLK_PS


@dataclasses.dataclass
class LogRead:
    request: int                      # cycle of the stimulus record
    capture_cycle: Optional[int] = None
    value: int = 0
    compared: bool = True             # false when a reset cuts into the capture or the shift
    finished: bool = False


class LogReadPort:
    """The wrck side of the log and the IEEE 1500 wrapper, driven edge by edge as the
    testbench's driver drives them."""

    def __init__(self) -> None:
        self.requests: list[int] = []
        self.reads: list[LogRead] = []
        self.read_pointer = 0
        self.instruction = INSTRUCTION_BYPASS
        self.instruction_shift = 0
        self.write_seen = [0, 0]
        self.overflow_seen = [False, False]
        self.wrstn_seen = [0, 0]
        self.core_reset_seen = [True, True]
        self.edge = 0
        self.risen = False

        # The bench's view
        self.requests_seen = 0
        self.bench_wrck_reset = False
        self.previous_sample = 1
        self.wrstn = 0
        self.instruction_loaded = False
        self.disturbed = False
        self.served = 0
        self.controls = WSP_IDLE
        self.phase = ("idle", 0)
        self.read_edge: Optional[tuple[LogRead, int]] = None

    @property
    def wrck_reset(self) -> bool:
        return not self.wrstn_seen[1]

    def next_edge_cycle(self) -> int:
        """Cycle of the next wrck edge, rising or falling."""
        return bench_cycle(BENCH_WRCK_PHASE_PS + BENCH_WRCK_HALF_PS * (2 * self.edge + int(self.risen)))

    def idle(self) -> bool:
        return self.served == len(self.requests) and self.read_edge is None

    def present(self, phase: str, index: int) -> None:
        """The controls for the next edge."""
        self.phase = (phase, index)
        if phase == "load":
            self.controls = WSP_LOAD_INSTRUCTION[index]
            return
        if index == 0:
            self.reads.append(LogRead(self.requests[self.served]))
            self.controls = WSP_CAPTURE_DATA
        else:
            self.controls = WSP_SHIFT_DATA if index < LOG_READ_BITS else WSP_IDLE
        self.read_edge = (self.reads[-1], index)

    def resume(self) -> None:
        """tb/wsp_driver.sv from one wrck edge to the next: a LOG_READ waits for the end
        of wrck reset, loads the WIR if a reset may have cleared it, captures and shifts."""
        phase, index = self.phase
        if phase == "read":
            if index < LOG_READ_BITS:
                self.present("read", index + 1)
                return
            self.read_edge = None
            self.reads[-1].finished = True
            self.served += 1
            self.phase = ("idle", 0)
            return
        if phase == "load":
            if index + 1 < len(WSP_LOAD_INSTRUCTION):
                self.present("load", index + 1)
                return
            self.instruction_loaded = not self.disturbed
            self.present("read", 0)
            return
        if phase == "idle" and self.served >= self.requests_seen:
            return
        if self.bench_wrck_reset or not self.wrstn:
            self.phase = ("wait", 0)
            return
        self.disturbed = False
        self.present("read" if self.instruction_loaded else "load", 0)

    def rise(self, cycle: int, collector: ErrorCollector, core_reset: bool, bench_core_reset_near: bool) -> None:
        # Wrapper and log, from the registers before the edge
        select, capture, shift, update, serial = self.controls
        wrck_reset = self.wrck_reset
        data_reset = wrck_reset or self.core_reset_seen[1]
        log_selected = self.instruction == INSTRUCTION_LOG_READ
        if self.read_edge is not None:
            read, index = self.read_edge
            if index == 0:
                read.capture_cycle = cycle
                read.compared = not data_reset and log_selected
            elif index < LOG_READ_BITS and (data_reset or not log_selected):
                read.compared = False
        if data_reset:
            self.read_pointer = 0
        elif not select and capture and log_selected:
            valid = self.write_seen[1] != self.read_pointer
            entry = collector.storage[self.read_pointer % LOG_ENTRIES] if valid else 0
            value = int(valid) << 47 | int(self.overflow_seen[1]) << 46 | entry
            if self.read_edge is not None and self.read_edge[1] == 0:
                self.read_edge[0].value = value
            if valid:
                self.read_pointer = (self.read_pointer + 1) & LOG_POINTER_MASK
        if wrck_reset:
            self.instruction = INSTRUCTION_BYPASS
            self.instruction_shift = 0
        else:
            shifted = self.instruction_shift
            if select and capture:
                shifted = self.instruction
            elif select and shift:
                shifted = serial << 1 | self.instruction_shift >> 1
            if select and update:
                self.instruction = self.instruction_shift
            self.instruction_shift = shifted

        # Synchronizers into wrck
        self.write_seen = [collector.write_gray, self.write_seen[0]]
        self.overflow_seen = [collector.overflow, self.overflow_seen[0]]
        self.wrstn_seen = [self.wrstn, self.wrstn_seen[0]]
        self.core_reset_seen = [core_reset, self.core_reset_seen[0]]

        # The bench's own bookkeeping at the edge
        self.requests_seen = len(self.requests)
        self.bench_wrck_reset = not self.previous_sample
        self.previous_sample = self.wrstn
        if self.bench_wrck_reset:
            self.instruction_loaded = False
            self.disturbed = True
        if bench_core_reset_near:
            self.disturbed = True
        self.risen = True

    def fall(self, wrstn_request: int) -> None:
        self.wrstn = wrstn_request
        self.resume()
        self.edge += 1
        self.risen = False


class BenchResetView:
    """The bench's core_reset_near (tb/kamnik_dma_tb.sv), after which its driver loads the
    WIR again."""

    def __init__(self) -> None:
        # rst_n in cycles c-1 to c-4. The bench's delay line starts as ones and takes
        # the low rst_n at its first edge.
        self.delay = [0, 1, 1, 1]
        self.since = 0
        self.near = True

    def step(self, rst_n: int) -> None:
        """From cycle c to c+1, with rst_n as it was in cycle c."""
        core_reset = not self.delay[3]
        self.near = not rst_n or core_reset or self.since < BENCH_RESET_NEAR
        self.since = 0 if core_reset or not rst_n else self.since + 1
        self.delay = [rst_n] + self.delay[:3]


# The block

@dataclasses.dataclass
class CycleRecord:
    cycle: int
    core_reset: bool
    row: Optional[RowCommand]
    column: Optional[ColumnCommand]
    host_ack: bool
    desc_accepted: bool
    operand: tuple
    result: tuple
    operand_valid: tuple = ()
    result_ready: tuple = ()
    operand_data: tuple = ()
    excluded: int = 0


REPORT_DELAY = 5    # read beat at dram_rdata to its report at err_
FILL_DELAY = 4      # read beat at dram_rdata to its buffer write


class KamnikModel:
    def __init__(self, buffers: int = 4, revision: Optional[str] = None) -> None:
        self.buffers = buffers
        self.revision = revision
        self.top = Top(buffers, revision)
        self.partitions = [Partition(pc, buffers) for pc in range(PARTITIONS)]
        # rst_n synchronizer (2), distribution register and partition input register;
        # 0 is reset, and the block starts in reset
        self.reset_stages = [0] * RESET_STAGES
        self.cycle = 0
        self.operand_beats = [0] * PARTITIONS
        self.result_beats = [0] * PARTITIONS
        self.decisions: list[Decision] = []

        # DRAM contents, which core reset leaves alone, and the read and write beats due
        self.drams = [Dram(pc) for pc in range(PARTITIONS)]
        self.open_rows = [0] * BANKS
        self.dram_reads: dict[int, list] = collections.defaultdict(list)
        self.dram_writes: dict[int, list] = collections.defaultdict(list)
        self.reports: dict[int, list] = {}
        self.reported: list[tuple[int, Report]] = []   # reports at the err_ pins, by cycle

        self.collector = ErrorCollector()
        self.log_port = LogReadPort()
        self.bench_reset = BenchResetView()

    @property
    def core_reset(self) -> bool:
        return not self.reset_stages[-1]

    def fork(self) -> "KamnikModel":
        """A copy without the decision history, to run on past the end of a case."""
        history = (self.top.log, self.decisions)
        self.top.log, self.decisions = [], []
        try:
            twin = copy.deepcopy(self)
        finally:
            self.top.log, self.decisions = history
        return twin

    def wrck_edges(self, cycle: int, core_reset: bool, wrstn: int) -> None:
        """The wrck edges that fall in this cycle, in order. They see the clk registers as
        they stand in it."""
        port = self.log_port
        while port.next_edge_cycle() == cycle:
            if port.risen:
                port.fall(wrstn)
            else:
                port.rise(cycle, self.collector, core_reset, self.bench_reset.near)

    def errors(self, cycle: int, injections: Iterable[tuple[int, int]]) -> list[Optional[Report]]:
        """Applies the injections of the cycle, reads the beats at dram_rdata and returns the
        reports at err_ in this cycle."""
        for pc, value in injections:
            self.drams[pc].inject(value)
        for key in self.dram_reads.pop(cycle, []):
            buffer = buffer_of_group(key[0] // BANKS_PER_GROUP, self.buffers)
            for pc, dram in enumerate(self.drams):
                data, report = dram.read(key, cycle)
                self.partitions[pc].fill_data[(cycle + FILL_DELAY, buffer)] = data
                if report is not None:
                    self.reports.setdefault(cycle + REPORT_DELAY, [None] * PARTITIONS)[pc] = report
        return self.reports.pop(cycle, [None] * PARTITIONS)

    def dram_bursts(self, cycle: int, command: PartitionCommand, core_reset: bool) -> None:
        """Bursts of the command at the DRAM pins, then the write beats of this cycle. Core
        reset loses the reads in flight and leaves the rest of the write bursts undefined."""
        if command.row is not None and command.row.kind == ROW_ACT:
            self.open_rows[command.row.bank] = command.row.row
        column = command.column
        if column is not None:
            row = self.open_rows[column.bank]
            for beat in range(BEATS_PER_BURST):
                key = (column.bank, row, BEATS_PER_BURST * column.burst + beat)
                if column.write:
                    self.dram_writes[cycle + column.latency + beat].append([key, True])
                else:
                    self.dram_reads[cycle + column.latency + beat].append(key)
        for key, defined in self.dram_writes.pop(cycle, []):
            for pc, dram in enumerate(self.drams):
                data = self.partitions[pc].wdata.pop(cycle, None)
                require(data is not None or not defined, f"pc{pc} has no write beat for cycle {cycle}")
                dram.write(key, data if defined else None)
        if core_reset:
            self.dram_reads.clear()
            self.reports.clear()
            for writes in self.dram_writes.values():
                for write in writes:
                    write[1] = False

    def step(self, pins: Pins, injections: Iterable[tuple[int, int]] = ()) -> CycleRecord:
        cycle = self.cycle
        core_reset = self.core_reset
        self.wrck_edges(cycle, core_reset, pins.wrstn)
        wires = self.top.wires()
        events = [partition.events() for partition in self.partitions]
        pin_command = self.partitions[0].dram_pins
        for partition in self.partitions[1:]:
            require(partition.dram_pins == pin_command, "partitions out of lockstep")
        host_ack = self.top.host_ack
        accepted = bool(pins.desc_valid) and self.top.queue.desc_ready
        operand_valid = tuple(partition.operand_valid for partition in self.partitions)
        result_ready = tuple(partition.result_ready for partition in self.partitions)
        operand_ready = list(pins.operand_ready)
        result_valid = list(pins.result_valid)

        # The port registers clear from the stage before core reset as well, so every port is
        # closed in the first cycle of core reset. Nothing is taken or given there, and the
        # command decided three cycles before never reaches the DRAM.
        if core_reset:
            pin_command = IDLE_COMMAND
            host_ack = False
            accepted = False
            operand_valid = (False,) * PARTITIONS
            result_ready = (False,) * PARTITIONS
            operand_ready = [0] * PARTITIONS
            result_valid = [0] * PARTITIONS

        excluded = self.top.excluded

        # What the top does in a cycle of core reset is lost, so it breaks no usage rule
        partitions_idle = all(partition.idle() for partition in self.partitions)
        decision = self.top.step(cycle, pins, accepted, events, partitions_idle, check_usage=not core_reset)
        self.decisions.append(decision)

        operand = []
        result = []
        operand_data = []
        for pc, partition in enumerate(self.partitions):
            delivered, taken = partition.step(cycle, wires, operand_ready[pc], result_valid[pc])
            operand.append(delivered)
            operand_data.append(partition.delivered)
            result.append(taken)
            self.operand_beats[pc] += delivered
            self.result_beats[pc] += taken

        # Error reports and the collector
        reports = self.errors(cycle, injections)
        self.reported += [(cycle, report) for report in reports if report is not None]
        job = decision.dispatch
        retired = RetiredReport(job.bank_address, job.row, job.direction) if job is not None and job.discard else None
        self.collector.step(cycle, reports, retired, self.top.error_clear, core_reset,
                            self.log_port.read_pointer, self.log_port.wrck_reset)
        if self.revision == EXCLUSION:
            self.top.exclude(reports)
        self.dram_bursts(cycle, pin_command, core_reset)

        # Registers load their reset values at the end of every cycle of core reset
        if core_reset:
            self.top.reset()
            for partition in self.partitions:
                partition.reset()
        self.reset_stages = [pins.rst_n] + self.reset_stages[:-1]
        self.bench_reset.step(pins.rst_n)

        self.cycle += 1
        return CycleRecord(cycle, core_reset, pin_command.row, pin_command.column, host_ack,
                           accepted, tuple(operand), tuple(result), operand_valid, result_ready,
                           tuple(operand_data), excluded)


# Stimulus and case files

@dataclasses.dataclass(frozen=True)
class Record:
    cycle: int
    kind: int
    pc: int
    value: int


ALL_ONES_112 = "f" * 28
ALL_ONES_96 = "f" * 24
ALL_ONES_64 = "f" * 16
ALL_ONES_168 = "f" * 42

# streams.hex: a record each time a signal of a pc changes, from the first cycle in
# which core reset has acted
STREAMS_FROM = RESET_STAGES + 1
STREAM_OPERAND_VALID = 1
STREAM_OPERAND_MOVED = 2
STREAM_RESULT_READY = 3
STREAM_RESULT_TAKEN = 4

# log.hex record kinds
LOG_WRITTEN = 1
LOG_LOST = 2
LOG_FLAG_CLEARED = 3
LOG_READ_VALUE = 4


def read_hex(path: pathlib.Path, width_bits: int) -> list[int]:
    records = []
    digits = width_bits // 4
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.split("//")[0].strip()
        if not text:
            continue
        if len(text) != digits:
            raise ValueError(f"{path}:{number}: expected {digits} hex digits")
        value = int(text, 16)
        if value == (1 << width_bits) - 1:
            return records
        records.append(value)
    raise ValueError(f"{path}: no end record")


def read_stimulus(path: pathlib.Path) -> list[Record]:
    records = []
    for value in read_hex(path, 112):
        records.append(Record(value >> 80, (value >> 72) & 0xFF, (value >> 64) & 0xFF, value & ((1 << 64) - 1)))
    return records


def stimulus_lines(records: list[Record]) -> list[str]:
    lines = [f"{r.cycle:08x}{r.kind:02x}{r.pc:02x}{r.value:016x}" for r in records]
    return lines + [ALL_ONES_112]


def command_word(record: CycleRecord) -> int:
    word = record.cycle << 32
    if record.row is not None:
        word |= 1 << 31
        word |= record.row.kind << 29
        word |= record.row.bank << 25
        word |= record.row.row << 11
    if record.column is not None:
        word |= 1 << 10
        word |= int(record.column.write) << 9
        word |= record.column.bank << 5
        word |= record.column.burst << 2
    word |= int(record.host_ack) << 1
    return word


# Cycles that a LOG_READ under way at the end cycle may take to finish, as the bench lets it
LOG_READ_TAIL = 4000


@dataclasses.dataclass
class RunResult:
    records: list[CycleRecord]
    stimulus: list[Record]
    model: KamnikModel
    end_cycle: int
    log_model: Optional[KamnikModel] = None

    def command_lines(self) -> list[str]:
        lines = []
        previous_ack = False
        for record in self.records:
            if record.row is not None or record.column is not None or record.host_ack != previous_ack:
                lines.append(f"{command_word(record):016x}")
            previous_ack = record.host_ack
        return lines + [ALL_ONES_64]

    def stream_lines(self) -> list[str]:
        lines = []
        levels = {}
        for record in self.records[STREAMS_FROM:]:
            signals = ((STREAM_OPERAND_VALID, record.operand_valid), (STREAM_OPERAND_MOVED, record.operand),
                       (STREAM_RESULT_READY, record.result_ready), (STREAM_RESULT_TAKEN, record.result))
            for kind, values in signals:
                for pc, value in enumerate(values):
                    if levels.get((kind, pc)) != int(value):
                        levels[(kind, pc)] = int(value)
                        lines.append(f"{record.cycle:08x}{kind:02x}{pc:02x}{int(value):04x}")
        return lines + [ALL_ONES_64]

    def exclusion_lines(self) -> list[str]:
        """exclusion.hex of the revision: the four bits from each cycle in which they change."""
        lines = []
        level = None
        for record in self.records[STREAMS_FROM:]:
            if record.excluded != level:
                level = record.excluded
                lines.append(f"{record.cycle:08x}{level:08x}")
        return lines + [ALL_ONES_64]

    def dispatch_lines(self) -> list[str]:
        """dispatch.hex of the revision: every descriptor dispatched, with whether it was
        retired. A dispatch in the first cycle of core reset is lost with the reset, so it is
        left out."""
        lines = []
        for entry in self.model.top.log:
            if entry[1] != "dispatch" or self.records[entry[0]].core_reset:
                continue
            job = entry[2]
            word = (entry[0] << 32 | int(job.discard) << 19 | job.direction << 18
                    | job.bank_address << 14 | job.row)
            lines.append(f"{word:016x}")
        return lines + [ALL_ONES_64]

    def operand_records(self) -> list[tuple[int, int, tuple]]:
        """(cycle, moved, checksums) of operands.hex, for every cycle in which a beat moves."""
        records = []
        for record in self.records:
            if not any(record.operand):
                continue
            moved = sum(1 << pc for pc, delivered in enumerate(record.operand) if delivered)
            checksums = tuple(beat_checksum(data) if data is not None else 0 for data in record.operand_data)
            records.append((record.cycle, moved, checksums))
        return records

    def operand_lines(self) -> list[str]:
        lines = []
        for cycle, moved, checksums in self.operand_records():
            lines.append(f"{cycle:08x}{moved:02x}" + "".join(f"{checksums[pc]:08x}" for pc in reversed(range(PARTITIONS))))
        return lines + [ALL_ONES_168]

    def log_records(self) -> list[tuple[int, int, int, int]]:
        """(cycle, kind, flags, value) of log.hex in cycle order."""
        collector = self.log_model.collector
        port = self.log_model.log_port
        records = [(cycle, LOG_WRITTEN, 0, entry) for cycle, entry in collector.entries]
        records += [(cycle, LOG_LOST, int(flag), sources) for cycle, sources, flag in collector.losses]
        records += [(cycle, LOG_FLAG_CLEARED, 0, cause) for cycle, cause in collector.clears]
        for number, request in enumerate(port.requests):
            if number >= len(port.reads) or not port.reads[number].finished:
                raise UsageError(f"the LOG_READ of cycle {request} does not finish by the end cycle {self.end_cycle}")
            read = port.reads[number]
            records.append((read.capture_cycle, LOG_READ_VALUE, int(read.compared), read.value))
        return sorted(records, key=lambda record: (record[0], record[1]))

    def log_lines(self) -> list[str]:
        lines = [f"{cycle:08x}{kind:02x}{flags:02x}{value:012x}" for cycle, kind, flags, value in self.log_records()]
        return lines + [ALL_ONES_96]


Driver = Callable[[int, KamnikModel, list], list]


def run(stimulus: list[Record], buffers: int = 4, driver: Optional[Driver] = None,
        limit: int = 200000, revision: Optional[str] = None) -> RunResult:
    """Runs the model on stimulus records. A driver may add records for a cycle
    from what the model showed before it (the generator's reactive host, for example)."""
    model = KamnikModel(buffers, revision)
    pending = collections.deque(sorted(stimulus, key=lambda record: record.cycle))
    used: list[Record] = []
    pins = Pins()
    words: collections.deque[tuple[int, int]] = collections.deque()
    word_from = 0
    records: list[CycleRecord] = []
    end_cycle = None
    previous_request = 0
    previous_ack = False
    for cycle in range(limit):
        now = []
        while pending and pending[0].cycle == cycle:
            now.append(pending.popleft())
        require(not pending or pending[0].cycle > cycle, "stimulus records out of order")
        if driver is not None:
            added = driver(cycle, model, records)
            for record in added:
                require(record.cycle == cycle, "driver record for another cycle")
            now.extend(added)
        refresh = False
        injections = []
        for record in now:
            used.append(record)
            if record.kind == KIND_DESCRIPTOR:
                words.append((cycle, record.value))
            elif record.kind == KIND_HOST_REQUEST:
                pins.host_mode_req = record.value & 1
            elif record.kind == KIND_OPERAND_READY:
                pins.operand_ready[record.pc] = record.value & 1
            elif record.kind == KIND_RESULT_VALID:
                pins.result_valid[record.pc] = record.value & 1
            elif record.kind == KIND_CORE_RESET:
                pins.rst_n = record.value & 1
            elif record.kind == KIND_END:
                end_cycle = cycle
            elif record.kind == KIND_REFRESH:
                refresh = True
            elif record.kind == KIND_WRCK_RESET:
                pins.wrstn = record.value & 1
            elif record.kind == KIND_ERROR:
                injections.append((record.pc, record.value))
            elif record.kind == KIND_LOG_READ:
                model.log_port.requests.append(cycle)
            else:
                raise ValueError(f"unknown stimulus kind {record.kind}")

        # The host changes its request only after it has seen the acknowledge follow it
        if pins.host_mode_req != previous_request and previous_ack != bool(previous_request):
            raise UsageError(f"cycle {cycle}: host request changed before host_mode_ack followed it")
        previous_request = pins.host_mode_req

        pins.desc_valid = int(bool(words) and cycle >= word_from)
        pins.desc_data = words[0][1] if pins.desc_valid else 0
        record = model.step(pins, injections)
        records.append(record)
        if refresh and not record.host_ack:
            raise UsageError(f"cycle {cycle}: host refresh while host_mode_ack is low")
        previous_ack = record.host_ack
        if record.desc_accepted:
            words.popleft()
            word_from = cycle + 1
        if end_cycle is not None:
            break
    require(end_cycle is not None, "stimulus has no end record")

    # A LOG_READ still under way runs on in a copy, with the pins as they are, so that
    # the case's own trace and counts end at its end cycle
    log_model = model
    if not model.log_port.idle():
        log_model = model.fork()
        for _ in range(LOG_READ_TAIL):
            log_model.step(pins)
            if log_model.log_port.idle():
                break
    return RunResult(records, used, model, end_cycle, log_model)


def summary_values(result: RunResult, window: tuple[int, int]) -> list[int]:
    return list(result.model.operand_beats) + list(result.model.result_beats) + list(window)


def check_case(folder: pathlib.Path, buffers: int, revision: Optional[str] = None) -> tuple[list[str], RunResult]:
    """Runs the model on a case's stimulus and compares its other files."""
    problems = []
    stimulus = read_stimulus(folder / "stimulus.hex")
    result = run(stimulus, buffers, revision=revision)
    expected = [int(line, 16) for line in result.command_lines()[:-1]]
    actual = read_hex(folder / "commands.hex", 64)
    if expected != actual:
        for index, (want, got) in enumerate(zip(expected, actual)):
            if want != got:
                problems.append(f"commands.hex record {index}: model {want:016x}, file {got:016x}")
                break
        else:
            problems.append(f"commands.hex has {len(actual)} records, the model gives {len(expected)}")
    summary = read_hex(folder / "summary.hex", 64)
    counts = summary_values(result, (0, 0))[:8]
    if summary[:8] != counts:
        problems.append(f"summary.hex beat counts {summary[:8]}, the model gives {counts}")
    others = [("streams.hex", 64, result.stream_lines()), ("log.hex", 96, result.log_lines()),
              ("operands.hex", 168, result.operand_lines())]
    if revision == EXCLUSION:
        others += [("exclusion.hex", 64, result.exclusion_lines()), ("dispatch.hex", 64, result.dispatch_lines())]
    for name, width, lines in others:
        if not (folder / name).exists():
            problems.append(f"{name} is missing")
            continue
        expected = [int(line, 16) for line in lines[:-1]]
        actual = read_hex(folder / name, width)
        if expected != actual:
            first = next((index for index, (want, got) in enumerate(zip(expected, actual)) if want != got), None)
            if first is None:
                problems.append(f"{name} has {len(actual)} records, the model gives {len(expected)}")
            else:
                digits = width // 4
                problems.append(f"{name} record {first}: model {expected[first]:0{digits}x}, "
                                f"file {actual[first]:0{digits}x}")
    return problems, result


def describe(entry: tuple) -> str:
    kind = entry[1]
    if kind in ("dispatch", "reserve"):
        job = entry[2]
        text = f"{kind} job {job.token} {'result' if job.direction else 'read'} bank {job.bank_address} row {job.row}"
        if kind == "reserve":
            text += f" slot {job.buffer}.{job.slot}"
        return text + (" discard" if job.discard else "")
    if kind == "promote":
        return f"promote job {entry[2].token} to the head of group {entry[2].group}"
    if kind == "row":
        names = {ROW_ACT: "ACT", ROW_PRE: "PRE", ROW_PREA: "PREA"}
        return f"{names[entry[2].kind]} bank {entry[2].bank}" + (f" row {entry[2].row}" if entry[2].kind == ROW_ACT else "")
    if kind == "column":
        command = entry[2]
        return f"{'WR' if command.write else 'RD'} bank {command.bank} burst {command.burst} slot {command.slot} job {command.token}"
    return f"packet {entry[2]:#04x} = {entry[3]:#010x}"


def trace(result: RunResult, first: int, last: int) -> None:
    """Decisions of each cycle, with pc0's DRAM pins and the stream transfers."""
    by_cycle = collections.defaultdict(list)
    for entry in result.model.top.log:
        by_cycle[entry[0]].append(describe(entry))
    for record in result.records[first:last + 1]:
        pins = []
        if record.row is not None:
            pins.append(describe((0, "row", record.row)))
        if record.column is not None:
            pins.append(describe((0, "column", record.column)))
        streams = f"op {''.join(str(int(b)) for b in record.operand)} res {''.join(str(int(b)) for b in record.result)}"
        flags = ("reset " if record.core_reset else "") + ("ack " if record.host_ack else "")
        if record.excluded:
            flags += f"excluded {record.excluded:04b} "
        print(f"{record.cycle:6d} {flags}{streams} | decide: {'; '.join(by_cycle[record.cycle]) or '-'}"
              f" | pins: {'; '.join(pins) or '-'}")


def main() -> int:
    parser = argparse.ArgumentParser(description="Check case folders against the model.")
    parser.add_argument("folders", nargs="+", type=pathlib.Path)
    parser.add_argument("--buffers", type=int, default=4, help="STAGING_BUFFERS of the build")
    parser.add_argument("--trace", metavar="FIRST:LAST", help="print the model's decisions for these cycles")
    parser.add_argument("--revision", choices=REVISIONS, help="model a revision of the block instead of the base")
    arguments = parser.parse_args()
    failed = False
    for folder in arguments.folders:
        problems, result = check_case(folder, arguments.buffers, arguments.revision)
        if arguments.trace:
            first, last = (int(text) for text in arguments.trace.split(":"))
            trace(result, first, last)
        for problem in problems:
            print(f"{folder}: {problem}")
        print(f"{folder}: {'FAIL' if problems else 'PASS'}")
        failed = failed or bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
