import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

from frp_model import (
    BtbWay,
    FrpModel,
    Retire,
    Slot,
    TagWord,
    decode_slot,
    encode_target,
    pack_slot_word,
    region_of,
    unpack_slot_word,
)

SCRATCH = 0xF_0000_0000
FAR = 0x8000_0000_0000


def make_model(ctrl=3, entries=24):
    model = FrpModel(entries)
    model.settle()
    model.write_ctrl(ctrl)
    return model


def address(region, offset):
    return (region << 12) | offset


def branch(region, offset, target_offset=None, **flags):
    if target_offset is None:
        target_offset = (offset + 0x100) & 0xFFF
    return Retire(address(region, offset), address(region, target_offset), 1, **flags)


def visit(model, region, offsets):
    for offset in offsets:
        assert model.retire(branch(region, offset))


def close_open(model):
    # a far branch in a scratch region closes the open footprint and stores nothing itself
    assert model.retire(Retire(address(SCRATCH, 0), FAR, 2))


def store(model, region, offsets):
    visit(model, region, offsets)
    close_open(model)
    model.settle()


def enter(model, region, offset=0):
    prediction = model.lookup(address(region, offset))
    model.settle()
    return prediction


def buffer_regions(model):
    return [entry.region for entry in model.buffer if entry is not None]


# word formats

def test_tag_word_fields():
    assert TagWord(1, 3, 0xF, 0x7FF_FFFF).pack() == 0x3_FFFF_FFFF
    assert TagWord(1, 0, 0, 0).pack() == 0x2_0000_0000
    assert TagWord(0, 2, 0, 0).pack() == 0x1_0000_0000
    assert TagWord(0, 0, 5, 0).pack() == 0x2800_0000
    assert TagWord(0, 0, 0, 0x123).pack() == 0x123
    assert TagWord.unpack(0x2_8000_0123 | 0x2800_0000) == TagWord(1, 1, 5, 0x123)


def test_slot_fields():
    assert Slot(0xABC, 5, 1, 0x8000).pack() == 0xABCB_8000
    assert Slot(0x001, 1, 0, 0x0FF).pack() == 0x0012_00FF
    assert Slot.unpack(0xFFF0_0000) == Slot(0xFFF, 0, 0, 0)
    assert Slot.unpack(0x000E_0000) == Slot(0, 7, 0, 0)


def test_slot_word_positions():
    last = Slot(0x001, 1, 0, 0)
    assert pack_slot_word([Slot()] * 7 + [last]) == 0x0012_0000 << 224
    assert pack_slot_word([Slot(0x002, 3, 1, 0xFFFF)]) == 0x0027_FFFF
    word = pack_slot_word([Slot(number, 1, 0, number) for number in range(8)])
    assert [slot.offset for slot in unpack_slot_word(word)] == list(range(8))


def test_btb_way_fields():
    assert BtbWay(1, 7, 31, 0xFFFF, 1, (1 << 38) - 1).pack() == (1 << 64) - 1
    assert BtbWay(1, 0, 0, 0, 0, 0).pack() == 1 << 63
    assert BtbWay(0, 1, 0, 0, 0, 0).pack() == 1 << 60
    assert BtbWay(0, 0, 1, 0, 0, 0).pack() == 1 << 55
    assert BtbWay(0, 0, 0, 1, 0, 0).pack() == 1 << 39
    assert BtbWay(0, 0, 0, 0, 1, 0).pack() == 1 << 38


def test_footprint_location():
    model = make_model()
    region = 0x5_4321_01C5
    store(model, region, [0x010])
    assert model.tag_macros[1][0xC5] == TagWord(1, 3, 0, region >> 9).pack()
    assert model.tag_macros[0][0xC5] == 0
    assert unpack_slot_word(model.slot_macros[7][5])[0] == Slot(0x010, 1, 0, 0x110)


# slot forms

def test_region_relative_form():
    pc = 0x1234_5678_9010
    slot = encode_target(pc, 0x1234_5678_9FF0, 4)
    assert slot == Slot(0x010, 4, 0, 0xFF0)
    assert decode_slot(region_of(pc), slot) == (pc, 0x1234_5678_9FF0)


@pytest.mark.parametrize("delta, field", [(32767, 0x7FFF), (-32768, 0x8000), (1, 0x0001), (-1, 0xFFFF)])
def test_delta_form_limits(delta, field):
    pc = 0x1234_5678_9FFF if delta > 0 else 0x1234_5678_9000
    slot = encode_target(pc, pc + delta, 3)
    assert slot == Slot(pc & 0xFFF, 3, 1, field)
    assert decode_slot(region_of(pc), slot) == (pc, pc + delta)


@pytest.mark.parametrize("delta", [32768, -32769, 1 << 40])
def test_dropped_form(delta):
    pc = 0x1234_5678_9800
    assert encode_target(pc, pc + delta, 1) is None


def test_delta_wraps_at_address_top():
    pc = 0xFFFF_FFFF_FFF0
    slot = encode_target(pc, 0x10, 2)
    assert slot == Slot(0xFF0, 2, 1, 0x20)
    assert decode_slot(region_of(pc), slot) == (pc, 0x10)


def test_dropped_branch_counts_and_replays_round_trip():
    model = make_model()
    region = 0x222
    model.retire(branch(region, 0x004, 0xFFC))
    model.retire(Retire(address(region, 0x040), address(region, 0x040) - 32768, 3))
    model.retire(Retire(address(region, 0x080), address(region, 0x080) + 40000, 3))
    close_open(model)
    model.settle()
    assert model.counters()["DROPPED"] == 2
    enter(model, region)
    targets = sorted((entry.pc, entry.target) for entry in model.buffer if entry is not None)
    assert targets == [(address(region, 0x004), address(region, 0xFFC)),
                       (address(region, 0x040), address(region, 0x040) - 32768)]


# lookup

def test_lookup_picks_lowest_offset_at_or_after_request():
    model = make_model()
    region = 0x333
    model.retire(branch(region, 0x048, mispredict=1))
    store(model, region, [0x044, 0x04C])
    enter(model, 0x334)
    enter(model, region)
    first = model.lookup(address(region, 0x040))
    assert (first.hit, first.offset, first.replayed) == (1, 4, 1)
    second = model.lookup(address(region, 0x045))
    assert (second.hit, second.offset, second.replayed) == (1, 8, 0)
    assert second.target == address(region, 0x148)
    none = model.lookup(address(region, 0x04D))
    assert none == type(none)()


def test_far_target_never_written_to_btb():
    model = make_model(ctrl=0)
    pc = 0x3F_FFFF_FFF0
    model.retire(Retire(pc, pc + 0x20, 1, mispredict=1))
    model.settle()
    assert model.lookup(pc).hit == 0
    assert model.counters()["RESOLVES"] == 1


def test_far_replayed_entry_drains_without_write():
    model = make_model()
    pc = 0x3F_FFFF_FFF0
    model.retire(Retire(pc, pc + 0x20, 1))
    close_open(model)
    model.settle()
    enter(model, region_of(pc))
    assert model.drain() == 1
    assert model.lookup(pc).hit == 0
    assert model.counters()["DRAINS"] == 1


# review cases

def test_o1_drain_keeps_newer_live_entry():
    model = make_model()
    region = 0x444
    pc = address(region, 0x010)
    store(model, region, [0x010])
    model.retire(Retire(pc, address(region, 0x900), 1, mispredict=1))
    model.settle()
    enter(model, 0x445)
    enter(model, region)
    assert model.lookup(pc).target == address(region, 0x900)
    assert model.drain() == 1
    after = model.lookup(pc)
    assert (after.target, after.replayed) == (address(region, 0x900), 0)


def test_o3_fragments_merge_and_empty_visit_writes_nothing():
    model = make_model()
    region = 0x555
    visit(model, region, [0x010, 0x020])
    visit(model, 0x556, [0x100])
    visit(model, region, [0x030, 0x040])
    close_open(model)
    model.settle()
    assert model.counters()["FP_WRITES"] == 3
    enter(model, region)
    assert sorted(entry.pc & 0xFFF for entry in model.buffer if entry is not None) == [0x10, 0x20, 0x30, 0x40]

    writes = model.counters()["FP_WRITES"]
    model.retire(Retire(address(0x557, 0x010), FAR, 3))
    close_open(model)
    model.settle()
    assert model.counters()["FP_WRITES"] == writes
    assert model.stored_footprint(0x557) is None


def test_o3_merge_keeps_confidence_and_fills_free_slots():
    model = make_model()
    region = 0x558
    store(model, region, [0x010])
    model.retire(branch(region, 0x010, mispredict=1, replayed=1))
    close_open(model)
    model.settle()
    assert model.stored_footprint(region)[0].confidence == 2
    store(model, region, list(range(0x020, 0x0A0, 0x010)))
    tag, slots = model.stored_footprint(region)
    assert tag.confidence == 2
    assert [slot.offset for slot in slots] == list(range(0x010, 0x090, 0x010))


def test_o4_resolve_queue_full_drops_without_stall():
    model = make_model()
    pc = address(0x666, 0x008)
    for _ in range(100):
        assert model.retire(Retire(pc, pc + 0x40, 1, mispredict=1))
        assert model.retire_ready
    counters = model.counters()
    assert (counters["RESOLVES"], counters["RESOLVE_DROPS"]) == (4, 96)


def test_o5_recent_region_is_not_replayed_again():
    model = make_model()
    store(model, 0x770, [0x010, 0x020])
    store(model, 0x771, [0x030])
    for _ in range(6):
        enter(model, 0x770)
        enter(model, 0x771)
    assert model.counters()["FP_REPLAYS"] == 2
    assert sorted(buffer_regions(model)) == [0x770, 0x770, 0x771]


def test_o5_region_leaves_list_after_four_newer_replays():
    model = make_model()
    regions = [0x780 + number for number in range(5)]
    for region in regions:
        store(model, region, [0x010])
    for region in regions:
        enter(model, region)
    assert model.recent == regions[1:]
    enter(model, regions[0])
    assert model.counters()["FP_REPLAYS"] == 6


def test_o6_insertion_skips_entry_held_by_drain():
    model = make_model()
    held_region = 0x880
    store(model, held_region, [0x024])
    bursts = [0x881 + number for number in range(4)]
    for region in bursts:
        store(model, region, list(range(0x000, 0x100, 0x020)))
    enter(model, held_region)
    assert model.drain_read()
    for region in bursts:
        enter(model, region)
    assert model.buffer[0].region == held_region
    assert model.drain_write()
    pc = address(held_region, 0x024)
    way = model.btb_way(pc, 0)
    assert (way.valid, way.tag, way.offset, way.origin) == (1, (pc >> 14) & 0xFFFF, 4, 1)
    assert model.lookup(pc).target == address(held_region, 0x124)


def test_l1_snoop_drops_open_footprint():
    model = make_model()
    region = 0x990
    visit(model, region, [0x010])
    assert model.snoop(region)
    close_open(model)
    model.settle()
    assert model.stored_footprint(region) is None
    assert model.counters()["FP_WRITES"] == 0


@pytest.mark.parametrize("first", ["snoop", "capture"])
def test_l1_snoop_against_waiting_close(first):
    model = make_model()
    region = 0x991
    visit(model, region, [0x010, 0x020])
    close_open(model)
    assert model.snoop(region)
    assert model.grant_store(first)
    model.settle()
    assert model.stored_footprint(region) is None
    enter(model, region)
    assert model.counters()["FP_REPLAYS"] == 0
    assert model.lookup(address(region, 0x010)).hit == 0


@pytest.mark.parametrize("stage", ["requested", "inserting", "inserted"])
def test_l1_snoop_during_replay(stage):
    model = make_model()
    region = 0x992
    store(model, region, [0x010, 0x020, 0x030, 0x040])
    model.lookup(address(region, 0))
    if stage != "requested":
        assert model.grant_store("replay")
        model.replay_step()
    if stage == "inserted":
        model.settle()
    assert model.snoop(region)
    model.settle()
    assert region not in buffer_regions(model)
    assert model.lookup(address(region, 0x010)).hit == 0
    assert model.stored_footprint(region) is None
    assert model.counters()["SNOOP_INVALS"] == 1


def test_l1_snoop_waits_for_older_records():
    model = make_model()
    model.write_ctrl(3)
    model.reset_core()
    region = 0x993
    visit(model, region, [0x010])
    assert model.snoop(region)
    assert not model.grant_store("snoop")
    model.settle()
    assert model.counters()["SNOOP_INVALS"] == 1
    assert model.stored_footprint(region) is None


@pytest.mark.parametrize("stage", ["open", "close", "replay", "inserting", "drain"])
def test_l2_epoch_change_discards_older_state(stage):
    model = make_model()
    region = 0xAA0
    store(model, region, [0x010, 0x020, 0x030])
    if stage == "open":
        visit(model, 0xAA1, [0x010])
    elif stage == "close":
        visit(model, 0xAA1, [0x010])
        close_open(model)
    else:
        model.lookup(address(region, 0))
        if stage in ("inserting", "drain"):
            model.grant_store("replay")
            model.replay_step()
        if stage == "drain":
            model.settle()
            assert model.drain_read()

    replays = model.counters()["FP_REPLAYS"]
    model.write_epoch(1)
    assert model.read(0x008) == 2
    assert buffer_regions(model) == []
    assert model.drain_state is None
    close_open(model)
    model.settle()
    assert model.read(0x008) == 0
    assert model.stored_footprint(0xAA1) is None
    enter(model, 0xAA2)
    enter(model, region)
    assert model.counters()["FP_REPLAYS"] == replays
    assert model.lookup(address(region, 0x010)).hit == 0


def test_l4_axi_reset_restarts_epoch_sweep():
    model = make_model()
    region = 0xBC8
    store(model, region, [0x010])
    model.write_epoch(1)
    model.sweep_rows(100)
    model.reset_axi()
    assert model.read(0x004) == 0
    assert model.sweep_row == 0
    model.write_ctrl(3)
    model.settle()
    enter(model, region)
    assert model.counters()["FP_REPLAYS"] == 0
    assert model.tag_word(0x1C8) == 0


def test_s2_drained_entry_keeps_origin():
    model = make_model()
    region = 0xCC0
    pc = address(region, 0x010)
    store(model, region, [0x010])
    enter(model, region)
    model.drain()
    prediction = model.lookup(pc)
    assert (prediction.hit, prediction.replayed) == (1, 1)
    assert model.counters()["BTB_HITS"] == 1
    model.retire(Retire(pc, address(region, 0x200), 1, mispredict=1, replayed=1))
    close_open(model)
    model.settle()
    assert model.stored_footprint(region)[0].confidence == 2
    assert model.lookup(pc).replayed == 0


def test_confidence_reaches_zero_and_invalidates():
    model = make_model()
    region = 0xCC1
    store(model, region, [0x010])
    for _ in range(3):
        model.retire(branch(region, 0x010, mispredict=1, replayed=1))
    model.settle()
    assert model.stored_footprint(region) is None
    assert model.counters()["CONF_INVALS"] == 1
    assert model.tag_word(0xCC1 & 0x1FF) == TagWord(0, 0, 0, region >> 9).pack()


def test_s3_filter_forgets_footprint_lost_by_decrement():
    model = make_model()
    region = 0xDD0
    store(model, region, [0x010, 0x020])
    for _ in range(3):
        model.retire(branch(region, 0x010, mispredict=1, replayed=1))
    model.settle()
    assert model.stored_footprint(region) is None
    close_open(model)
    model.settle()
    tag, slots = model.stored_footprint(region)
    assert tag.confidence == 3
    assert [slot.offset for slot in slots] == [0x010]


def test_s3_filter_forgets_footprint_replaced_by_other_region():
    model = make_model()
    region = 0xDD1
    alias = region + 0x200
    store(model, region, [0x010])
    store(model, alias, [0x040])
    assert model.stored_footprint(region) is None
    store(model, region, [0x010])
    assert model.stored_footprint(region) is not None


def test_s3_filter_skips_close_of_stored_region():
    model = make_model()
    region = 0xDD2
    store(model, region, [0x010, 0x020])
    reads = model.store_reads
    store(model, region, [0x020])
    assert model.store_reads == reads


def test_s4_waiting_resolve_aborts_unwritten_drain():
    model = make_model()
    region = 0xEE0
    pc = address(region, 0x010)
    store(model, region, [0x010])
    enter(model, region)
    assert model.drain_read()
    model.retire(Retire(pc, address(region, 0x700), 1, mispredict=1))
    assert model.drain_state is None
    model.settle()
    assert model.drain() == 1
    prediction = model.lookup(pc)
    assert (prediction.target, prediction.replayed) == (address(region, 0x700), 0)
    ways = [model.btb_way(pc, way).valid for way in range(4)]
    assert ways == [1, 0, 0, 0]


# resets and registers

def test_core_reset_keeps_registers_and_holds_fetch():
    model = make_model()
    model.write_epoch(3)
    model.settle()
    model.lookup(0x1000)
    model.reset_core()
    assert (model.read(0x000), model.read(0x004), model.read(0x008)) == (3, 3, 1)
    assert model.lookup(0x1000) is None
    assert model.retire(branch(0x100, 0x010, mispredict=1))
    assert model.counters()["RESOLVES"] == 0
    model.settle()
    assert model.counters()["RESOLVES"] == 1
    assert model.lookup(0x1000) is not None
    assert model.counters()["REGION_ENTRIES"] == 1


def test_axi_reset_clears_registers_and_changes_epoch():
    model = make_model()
    model.write_epoch(2)
    model.settle()
    model.reset_axi()
    assert (model.read(0x000), model.read(0x004), model.read(0x008)) == (0, 0, 2)
    model.reset_axi()
    model.settle()
    assert model.read(0x008) == 0


def test_joint_reset_starts_no_epoch_sweep():
    model = make_model()
    model.write_epoch(5)
    model.settle()
    model.reset_joint()
    assert model.read(0x008) == 1
    model.settle()
    assert model.read(0x008) == 0


def test_register_lanes_and_unmapped_addresses():
    model = make_model(ctrl=0)
    model.write(0x000, 0x3, strobe=0x2)
    assert model.read(0x000) == 0
    model.write(0x000, 0xFF, strobe=0x1)
    assert model.read(0x000) == 3
    model.write(0x004, 0x1F)
    assert model.read(0x004) == 0xF
    model.write(0x200, 0xFFFF_FFFF)
    assert model.read(0x200) == 0
    assert model.read(0x010) == 24
    assert FrpModel(16).read(0x010) == 16


def test_counter_clear():
    model = make_model()
    model.lookup(0x1000)
    model.write(0x00C, 1, strobe=0x2)
    assert model.read(0x100) == 1
    model.write(0x00C, 1)
    assert model.read(0x100) == 0
    assert model.read(0x00C) == 0


def test_port_queues_fill():
    model = FrpModel()
    for number in range(64):
        assert model.retire(branch(0x100, number))
    assert not model.retire_ready
    assert not model.retire(branch(0x100, 0x100))
    for region in range(4):
        assert model.snoop(region)
    assert not model.snoop(4)
    model.settle()
    assert model.retire_ready and model.snoop_ready


def test_ignored_types_and_disabled_capture():
    model = make_model(ctrl=2)
    region = 0xFA0
    model.retire(Retire(address(region, 0x010), address(region, 0x020), 0, mispredict=1))
    model.retire(Retire(address(region, 0x014), address(region, 0x020), 7, mispredict=1))
    visit(model, region, [0x018])
    close_open(model)
    model.settle()
    assert model.counters()["RESOLVES"] == 0
    assert model.stored_footprint(region) is None


def test_replay_disabled_starts_no_read():
    model = make_model()
    store(model, 0xFB0, [0x010])
    model.write_ctrl(1)
    enter(model, 0xFB0)
    assert model.counters()["FP_REPLAYS"] == 0
    assert model.counters()["REGION_ENTRIES"] == 1


def test_region_entry_cancels_replay_in_progress():
    model = make_model()
    store(model, 0xFC0, list(range(0x000, 0x100, 0x020)))
    model.lookup(address(0xFC0, 0))
    model.grant_store("replay")
    model.replay_step()
    model.lookup(address(0xFC1, 0))
    model.settle()
    assert buffer_regions(model) == [0xFC0, 0xFC0]
