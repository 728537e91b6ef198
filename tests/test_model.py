import copy
import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import genoa_phv_model as phv  # noqa: E402

CASES = sorted((ROOT / "tests" / "cases").glob("*.json"))


def full_packet(model, profile=0, lanes=None, head=b"", enable=0xFFFF):
    lanes = lanes or []
    half = model.num_containers // 2
    model.parse(0, phv.lanes_to_bytes(lanes[:half]), enable, profile)
    model.parse(1, phv.lanes_to_bytes(lanes[half:]), enable)
    model.parse(2, head + bytes(64 - len(head)), head_bytes=len(head))


def test_cases_exist():
    assert len(CASES) >= 8


@pytest.mark.parametrize("path", CASES, ids=[path.stem for path in CASES])
@pytest.mark.parametrize("allocate", [phv.lowest_free, phv.highest_free], ids=["lowest", "highest"])
def test_case(path, allocate):
    assert phv.run_case(phv.load_case(path), allocate) == []


# the checker itself

def test_wrong_deparse_expectation_fails():
    case = phv.load_case(ROOT / "tests" / "cases" / "dropped_beat2.json")
    broken = copy.deepcopy(case)
    deparse = next(step for step in broken["steps"] if step["op"] == "deparse")
    deparse["expect"][0]["data"] = "000000b0 010000b0 deadbeee"
    assert phv.run_case(broken)


def test_wrong_counter_expectation_fails():
    case = phv.load_case(ROOT / "tests" / "cases" / "out_of_order_beats.json")
    case["expect_counters"]["ERR_ORDER"] = 4
    assert phv.run_case(case) == ["counter ERR_ORDER is 5, expected 4"]


def test_unchecked_packet_fails():
    case = phv.load_case(ROOT / "tests" / "cases" / "duplicate_writeback_entries.json")
    case["steps"] = [step for step in case["steps"] if step["op"] != "deparse"]
    assert phv.run_case(case)


def test_unknown_op_is_an_error():
    with pytest.raises(phv.CaseError):
        phv.run_case({"steps": [{"op": "flush"}]})


def test_data_length_must_match_bytes():
    case = {"steps": [{"op": "deparse", "expect": [{"first": True, "last": True, "bytes": 2, "data": "00"}]}]}
    with pytest.raises(phv.CaseError):
        phv.run_case(case)


def test_command_line_fails_on_a_bad_case(tmp_path, capsys, monkeypatch):
    bad = tmp_path / "bad.json"
    bad.write_text('{"steps": [{"op": "apb_read", "address": "0x200", "expect": "0x1"}]}')
    monkeypatch.setattr(sys, "argv", ["genoa_phv_model.py", str(bad)])
    assert phv.main() == 1
    assert "FAIL" in capsys.readouterr().out


# slots

def test_observed_slots_are_bound_at_the_key():
    model = phv.GenoaPhv()
    for value in (1, 2):
        full_packet(model, lanes=[value])
    assert model.key(slot=40).data[0] == 1
    assert model.key(slot=3).data[0] == 2

    assert model.write_back(3, 0b1, [0, 0, 0, 0, 0, 0, 0, 0], [7] * 8)
    assert model.write_back(40, 0, [0] * 8, [0] * 8)
    order = [done.slot for done in model.drain()]
    assert order == [3, 40]


def test_slot_reused_before_its_write_back_is_a_mismatch():
    model = phv.GenoaPhv()
    full_packet(model)
    full_packet(model)
    model.key(slot=5)
    with pytest.raises(phv.ModelError):
        model.key(slot=5)


def test_slot_reused_after_write_back_deparses_its_holder():
    model = phv.GenoaPhv()
    full_packet(model, lanes=[1])
    model.key(slot=5)
    model.write_back(5, 0, [0] * 8, [0] * 8)
    full_packet(model, lanes=[2])
    assert model.key(slot=5).data[0] == 2
    assert model.deparse().packet == 0


def test_beat_0_stalls_without_a_free_slot():
    model = phv.GenoaPhv()
    for _ in range(phv.SLOTS):
        full_packet(model)
        model.key()
    with pytest.raises(phv.PortStalled):
        model.parse(0)

    model.write_back(0, 0, [0] * 8, [0] * 8)
    model.parse(0)
    model.parse(0)
    assert model.counters["ERR_START"] == 1


def test_key_request_needs_a_waiting_packet():
    model = phv.GenoaPhv()
    model.parse(0)
    model.parse(1)
    with pytest.raises(phv.PortStalled):
        model.key()


# counters and reset

def test_counter_saturates_and_clears():
    model = phv.GenoaPhv()
    for _ in range(phv.COUNTER_MAX + 5):
        model.parse(1)
    assert model.apb_read(0x204) == (0xFFFF, False)
    assert model.apb_write(0x204, 0) is False
    assert model.apb_read(0x204) == (0, False)


def test_reset_drops_packets_and_restores_tables():
    model = phv.GenoaPhv()
    model.apb_write(0x000, 0)
    full_packet(model)
    model.key()
    model.reset()
    assert model.live_packets() == 0
    assert model.apb_read(0x000) == (0xFFFFFFFF, False)
    assert model.write_back(0, 0, [0] * 8, [0] * 8) is False


# mapping and formats

@pytest.mark.parametrize("size", phv.ACCEPTED_SIZES)
def test_each_beat_writes_one_word_of_every_bank(size):
    banks = size // 4
    for beat in (0, 1):
        places = {phv.bank_location(beat * size // 2 + lane, 9, size) for lane in range(size // 2)}
        assert {address for _, address, _ in places} == {2 * 9 + beat}
        assert {(bank, half) for bank, _, half in places} == {(b, h) for b in range(banks) for h in (0, 1)}


def test_unused_lanes_are_ignored():
    model = phv.GenoaPhv(num_containers=24)
    lanes = [0xA0 + lane for lane in range(16)]
    model.parse(0, phv.lanes_to_bytes(lanes), 0xFFFF)
    model.parse(1, phv.lanes_to_bytes(lanes), 0xFFFF)
    model.parse(2)
    assert model.key().data == [0xA0 + k for k in range(12)] + [0xA0 + k for k in range(4)]


def test_random_packets_keep_the_beat_rules():
    generator = random.Random(7)
    for size in phv.ACCEPTED_SIZES:
        model = phv.GenoaPhv(num_containers=size)
        for _ in range(300):
            mask = generator.getrandbits(32)
            profile = generator.randrange(phv.PROFILES)
            model.apb_write(0x20 * profile, mask)
            head = bytes(generator.getrandbits(8) for _ in range(generator.randrange(65)))
            lanes = [generator.getrandbits(32) for _ in range(size)]
            full_packet(model, profile, lanes, head)
            key = model.key()
            model.write_back(key.slot, 0, [0] * 8, [0] * 8)
            beats = model.deparse().beats

            kept = [lanes[c] for c in range(size) if (mask >> c) & 1]
            expected = b"".join(value.to_bytes(4, "little") for value in kept) + head
            assert b"".join(beat.data[:beat.size] for beat in beats) == expected
            assert len(beats) == max(1, -(-len(expected) // 64))
            assert all(beat.size == 64 for beat in beats[:-1])
            assert all(beat.data[beat.size:] == bytes(64 - beat.size) for beat in beats)
            assert [beat.first for beat in beats] == [True] + [False] * (len(beats) - 1)
            assert [beat.last for beat in beats] == [False] * (len(beats) - 1) + [True]
