#!/usr/bin/env python3
import argparse
import json
import sys
from collections import deque
from dataclasses import dataclass, field
from pathlib import Path
from typing import Callable

SLOTS = 64
PROFILES = 16
KEY_SLOTS = 16
LANES = 16
WRITE_BACK_ENTRIES = 8
BEAT_BYTES = 64
HEAD_BYTES_MAX = 64
COUNTER_MAX = 0xFFFF
ACCEPTED_SIZES = (24, 28, 32)

PROFILE_STRIDE = 0x20
MASK_OFFSET = 0x000
SELECT_OFFSETS = (0x004, 0x008, 0x00C, 0x010)
COUNTER_ADDRESSES = {
    0x200: "ERR_START",
    0x204: "ERR_ORDER",
    0x208: "ERR_HEAD",
    0x20C: "ERR_WB",
}


class ModelError(Exception):
    pass


class PortStalled(ModelError):
    pass


class CaseError(ModelError):
    pass


def lowest_free(free: set[int]) -> int:
    return min(free)


def highest_free(free: set[int]) -> int:
    return max(free)


def bank_location(container: int, slot: int, num_containers: int = 32) -> tuple[int, int, int]:
    half_size = num_containers // 2
    word = container // half_size
    bank = (container % half_size) // 2
    half = container % 2
    return bank, 2 * slot + word, half


def lanes_to_bytes(lanes: list[int]) -> bytes:
    padded = list(lanes) + [0] * (LANES - len(lanes))
    return b"".join((value & 0xFFFFFFFF).to_bytes(4, "little") for value in padded[:LANES])


def bytes_to_lanes(data: bytes) -> list[int]:
    return [int.from_bytes(data[4 * i:4 * i + 4], "little") for i in range(LANES)]


@dataclass
class Profile:
    mask: int
    selects: list[int]


@dataclass
class Packet:
    number: int
    profile: int
    vector: list[int]
    expected_beat: int = 1
    head: bytes = b""
    slot: int | None = None
    state: str = "parse"


@dataclass
class Key:
    slot: int
    packet: int
    data: list[int]

    def data_bytes(self) -> bytes:
        return lanes_to_bytes(self.data)


@dataclass
class DeparseBeat:
    data: bytes
    first: bool
    last: bool
    size: int


@dataclass
class DeparsedPacket:
    slot: int
    packet: int
    beats: list[DeparseBeat] = field(default_factory=list)


class GenoaPhv:
    def __init__(self, num_containers: int = 32, allocate: Callable[[set[int]], int] = lowest_free):
        if num_containers not in ACCEPTED_SIZES:
            raise ModelError(f"num_containers {num_containers} is not one of {ACCEPTED_SIZES}")
        self.num_containers = num_containers
        self.allocate = allocate
        self.packets_started = 0
        self.reset()

    # core reset alone

    def reset(self) -> None:
        self.profiles = [self._pass_through() for _ in range(PROFILES)]
        self.counters = {name: 0 for name in COUNTER_ADDRESSES.values()}
        self.in_progress: Packet | None = None
        self.key_queue: deque[Packet] = deque()
        self.bound: dict[int, Packet] = {}
        self.deparse_queue: deque[Packet] = deque()
        self.emitted: deque[DeparsedPacket] = deque()

    def _pass_through(self) -> Profile:
        return Profile(mask=self._container_mask, selects=list(range(KEY_SLOTS)))

    @property
    def _container_mask(self) -> int:
        return (1 << self.num_containers) - 1

    def _count(self, name: str) -> None:
        self.counters[name] = min(self.counters[name] + 1, COUNTER_MAX)

    def live_packets(self) -> int:
        in_progress = 1 if self.in_progress is not None else 0
        return in_progress + len(self.key_queue) + len(self.bound)

    # parser port

    def parse(self, beat: int, data: bytes = bytes(BEAT_BYTES), enable: int = 0,
              profile: int = 0, head_bytes: int = 0) -> None:
        if len(data) != BEAT_BYTES:
            raise ModelError("a parser beat carries 64 bytes")

        if beat == 0:
            self._start_packet(data, enable, profile)
            return

        packet = self.in_progress
        if packet is None or beat != packet.expected_beat:
            # an out-of-order beat is dropped whole, so its head byte count is not judged
            self._count("ERR_ORDER")
            self.in_progress = None
            return

        if beat == 1:
            self._write_beat(packet, 1, data, enable)
            packet.expected_beat = 2
            return

        if head_bytes > HEAD_BYTES_MAX:
            self._count("ERR_HEAD")
            head_bytes = HEAD_BYTES_MAX
        packet.head = bytes(data[:head_bytes])
        packet.state = "key"
        self.in_progress = None
        self.key_queue.append(packet)

    def _start_packet(self, data: bytes, enable: int, profile: int) -> None:
        if self.in_progress is not None:
            self._count("ERR_START")
            self.in_progress = None
        elif self.live_packets() >= SLOTS:
            while self.deparse_queue:
                self._deparse_next()
            if self.live_packets() >= SLOTS:
                raise PortStalled("no free slot, so prs_ready stays low for beat 0")

        packet = Packet(number=self.packets_started, profile=profile & 0xF,
                        vector=[0] * self.num_containers)
        self.packets_started += 1
        self._write_beat(packet, 0, data, enable)
        self.in_progress = packet

    def _write_beat(self, packet: Packet, beat: int, data: bytes, enable: int) -> None:
        half_size = self.num_containers // 2
        lanes = bytes_to_lanes(data)
        for lane in range(half_size):
            container = beat * half_size + lane
            packet.vector[container] = lanes[lane] if (enable >> lane) & 1 else 0

    # key port

    def waiting_for_key(self) -> int:
        return len(self.key_queue)

    def key(self, slot: int | None = None) -> Key:
        if not self.key_queue:
            raise PortStalled("no packet waits for its key, so key_req_ready stays low")
        packet = self.key_queue[0]
        slot = self._bind(packet, slot)
        self.key_queue.popleft()

        selects = self.profiles[packet.profile].selects
        data = [packet.vector[select] if select < self.num_containers else 0 for select in selects]
        packet.state = "writeback"
        return Key(slot=slot, packet=packet.number, data=data)

    def _bind(self, packet: Packet, slot: int | None) -> int:
        if slot is None:
            free = set(range(SLOTS)) - set(self.bound)
            slot = self.allocate(free)
            if slot in self.bound:
                raise ModelError(f"allocator chose slot {slot}, which is in use")
        elif not 0 <= slot < SLOTS:
            raise ModelError(f"slot {slot} is out of range")
        elif slot in self.bound:
            holder = self.bound[slot]
            if holder.state != "deparse":
                raise ModelError(f"slot {slot} is reused while packet {holder.number} waits for its write-back")
            # the block only reuses a slot once the deparser has read it, so deparse up to its holder
            while slot in self.bound:
                self._deparse_next()
        packet.slot = slot
        self.bound[slot] = packet
        return slot

    # write-back port

    def write_back(self, slot: int, enable: int, index: list[int], data: list[int]) -> bool:
        packet = self.bound.get(slot)
        if packet is None or packet.state != "writeback":
            self._count("ERR_WB")
            return False

        for entry in range(WRITE_BACK_ENTRIES):
            if not (enable >> entry) & 1:
                continue
            container = index[entry] & 0x1F
            if container < self.num_containers:
                packet.vector[container] = data[entry] & 0xFFFFFFFF

        packet.state = "deparse"
        self.deparse_queue.append(packet)
        return True

    # deparse port

    def deparse(self) -> DeparsedPacket | None:
        if not self.emitted and self.deparse_queue:
            self._deparse_next()
        return self.emitted.popleft() if self.emitted else None

    def drain(self) -> list[DeparsedPacket]:
        while self.deparse_queue:
            self._deparse_next()
        done = list(self.emitted)
        self.emitted.clear()
        return done

    def _deparse_next(self) -> None:
        packet = self.deparse_queue.popleft()
        mask = self.profiles[packet.profile].mask

        kept = [packet.vector[c].to_bytes(4, "little")
                for c in range(self.num_containers) if (mask >> c) & 1]
        stream = b"".join(kept) + packet.head

        chunks = [stream[start:start + BEAT_BYTES] for start in range(0, len(stream), BEAT_BYTES)] or [b""]
        beats = [DeparseBeat(data=chunk + bytes(BEAT_BYTES - len(chunk)), first=number == 0,
                             last=number == len(chunks) - 1, size=len(chunk))
                 for number, chunk in enumerate(chunks)]

        del self.bound[packet.slot]
        self.emitted.append(DeparsedPacket(slot=packet.slot, packet=packet.number, beats=beats))

    # apb

    def _decode(self, address: int) -> tuple[str, int, int] | None:
        if address in COUNTER_ADDRESSES:
            return "counter", 0, 0
        profile, offset = divmod(address, PROFILE_STRIDE)
        if profile >= PROFILES:
            return None
        if offset == MASK_OFFSET:
            return "mask", profile, 0
        if offset in SELECT_OFFSETS:
            return "select", profile, SELECT_OFFSETS.index(offset)
        return None

    def apb_write(self, address: int, value: int) -> bool:
        target = self._decode(address)
        if target is None:
            return True
        kind, profile, group = target
        if kind == "counter":
            self.counters[COUNTER_ADDRESSES[address]] = 0
        elif kind == "mask":
            self.profiles[profile].mask = value & self._container_mask
        else:
            for j in range(4):
                self.profiles[profile].selects[4 * group + j] = (value >> (8 * j)) & 0x1F
        return False

    def apb_read(self, address: int) -> tuple[int, bool]:
        target = self._decode(address)
        if target is None:
            return 0, True
        kind, profile, group = target
        if kind == "counter":
            return self.counters[COUNTER_ADDRESSES[address]], False
        if kind == "mask":
            return self.profiles[profile].mask, False
        selects = self.profiles[profile].selects[4 * group:4 * group + 4]
        return sum(select << (8 * j) for j, select in enumerate(selects)), False


# directed cases

def _number(value) -> int:
    if isinstance(value, int):
        return value
    if isinstance(value, str):
        return int(value, 0)
    raise CaseError(f"not a number: {value!r}")


def _hex_bytes(text: str) -> bytes:
    try:
        return bytes.fromhex(text.replace(" ", "").replace("_", ""))
    except ValueError as error:
        raise CaseError(f"bad hex bytes {text!r}") from error


def _beat_data(step: dict) -> bytes:
    if "lanes" in step and "data" in step:
        raise CaseError("a beat gives lanes or data, not both")
    if "lanes" in step:
        lanes = [_number(value) for value in step["lanes"]]
        if len(lanes) > LANES:
            raise CaseError("a beat has 16 lanes")
        return lanes_to_bytes(lanes)
    data = _hex_bytes(step.get("data", ""))
    if len(data) > BEAT_BYTES:
        raise CaseError("a beat has 64 bytes")
    return data + bytes(BEAT_BYTES - len(data))


def _write_back_step(model: GenoaPhv, step: dict, keys: list[Key]) -> bool:
    if ("key" in step) == ("slot" in step):
        raise CaseError("a write-back names either a key or a slot")
    slot = keys[_number(step["key"])].slot if "key" in step else _number(step["slot"])

    entries = step.get("entries", [])
    if len(entries) > WRITE_BACK_ENTRIES:
        raise CaseError("a write-back has 8 entries")
    enable = 0
    index = [0] * WRITE_BACK_ENTRIES
    data = [0] * WRITE_BACK_ENTRIES
    for entry, fields in enumerate(entries):
        if fields is None:
            continue
        unknown = set(fields) - {"index", "data", "enable"}
        if unknown:
            raise CaseError(f"unknown entry fields {sorted(unknown)}")
        if fields.get("enable", True):
            enable |= 1 << entry
        index[entry] = _number(fields.get("index", 0))
        data[entry] = _number(fields.get("data", 0))
    return model.write_back(slot, enable, index, data)


def _compare_beats(label: str, got: DeparsedPacket | None, expected: list[dict]) -> list[str]:
    wanted = []
    for number, want in enumerate(expected):
        want_data = _hex_bytes(want["data"])
        want_size = _number(want["bytes"])
        if len(want_data) != want_size:
            raise CaseError(f"{label} beat {number}: data holds {len(want_data)} bytes, not {want_size}")
        wanted.append((want_data, want_size, want))

    beats = got.beats if got is not None else []
    if len(beats) != len(wanted):
        return [f"{label}: {len(beats)} beats, expected {len(wanted)}"]
    problems = []
    for number, (beat, (want_data, want_size, want)) in enumerate(zip(beats, wanted)):
        if beat.size != want_size:
            problems.append(f"{label} beat {number}: dp_bytes {beat.size}, expected {want_size}")
        if beat.data != want_data + bytes(BEAT_BYTES - want_size):
            problems.append(f"{label} beat {number}: data {beat.data.hex()}, expected {want_data.hex()}")
        if beat.first != want["first"] or beat.last != want["last"]:
            problems.append(f"{label} beat {number}: first/last {beat.first}/{beat.last}, "
                            f"expected {want['first']}/{want['last']}")
    return problems


def run_case(case: dict, allocate: Callable[[set[int]], int] = lowest_free) -> list[str]:
    model = GenoaPhv(num_containers=case.get("num_containers", 32), allocate=allocate)
    keys: list[Key] = []
    problems: list[str] = []

    for number, step in enumerate(case["steps"]):
        label = f"step {number} ({step.get('op')})"
        op = step.get("op")

        if op == "beat":
            model.parse(_number(step["beat"]), _beat_data(step), _number(step.get("enable", 0)),
                        _number(step.get("profile", 0)), _number(step.get("head_bytes", 0)))

        elif op == "key":
            key = model.key()
            keys.append(key)
            if "expect" in step:
                want = [_number(value) for value in step["expect"]]
                if len(want) != KEY_SLOTS:
                    raise CaseError(f"{label}: a key has 16 slots")
                if key.data != want:
                    problems.append(f"{label}: key {[hex(v) for v in key.data]}, expected {[hex(v) for v in want]}")

        elif op == "write_back":
            accepted = _write_back_step(model, step, keys)
            if accepted != step.get("expect_accepted", True):
                problems.append(f"{label}: accepted {accepted}, expected {not accepted}")

        elif op == "deparse":
            if "expect" not in step:
                raise CaseError(f"{label}: a deparse step needs expect")
            problems += _compare_beats(label, model.deparse(), step["expect"])

        elif op == "apb_write":
            error = model.apb_write(_number(step["address"]), _number(step["value"]))
            if error != step.get("expect_error", False):
                problems.append(f"{label}: pslverr {error}")

        elif op == "apb_read":
            value, error = model.apb_read(_number(step["address"]))
            if error != step.get("expect_error", False):
                problems.append(f"{label}: pslverr {error}")
            if value != _number(step["expect"]):
                problems.append(f"{label}: read {value:#x}, expected {_number(step['expect']):#x}")

        elif op == "reset":
            model.reset()
            keys.clear()

        else:
            raise CaseError(f"{label}: unknown op")

    for name, want in case.get("expect_counters", {}).items():
        if name not in model.counters:
            raise CaseError(f"unknown counter {name}")
        if model.counters[name] != want:
            problems.append(f"counter {name} is {model.counters[name]}, expected {want}")
    left = model.live_packets() + len(model.emitted)
    if case.get("expect_idle", True) and left:
        problems.append(f"{left} packets still in the block or unchecked at the end")
    return problems


def load_case(path: Path) -> dict:
    with open(path) as handle:
        case = json.load(handle)
    if "steps" not in case:
        raise CaseError(f"{path}: no steps")
    return case


def main() -> int:
    parser = argparse.ArgumentParser(description="check directed cases against the reference model")
    parser.add_argument("cases", nargs="+", type=Path)
    arguments = parser.parse_args()

    failed = 0
    for path in arguments.cases:
        try:
            problems = run_case(load_case(path))
        except (ModelError, KeyError, ValueError) as error:
            problems = [f"case error: {error}"]
        status = "FAIL" if problems else "PASS"
        print(f"{status} {path}")
        for problem in problems:
            print(f"  {problem}")
        failed += bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
