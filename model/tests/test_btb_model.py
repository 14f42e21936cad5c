from model.btb_model import (ENABLE_ALL, ENABLE_LOOKUP, ENABLE_SHADOW, ENTRIES, PREFILL_DEPTH, WAYS,
                             BtbModel, Update)
from model.fields import (BtbEntry, ReturnPosition, ShadowEntry, btb_group, btb_set, btb_tag,
                          return_index, return_tag, shadow_row, shadow_tag)
from model.length import CALL, JUMP, RETURN

CONDITIONAL = 0
REGION = 0x2A << 35
BLOCK = REGION | 0x4000


def branches(answer):
    return [(slot.source, slot.offset, slot.type) for slot in answer.slots]


def idle(model, cycles=1):
    for _ in range(cycles):
        model.cycle()


def settle(model):
    for _ in range(8):
        model.cycle()


def load_shadow(model, block, offset, kind, target):
    model.shadow[(block >> 5) & 1][shadow_row(block)] = ShadowEntry(
        True, kind, offset, shadow_tag(block), target & ((1 << 35) - 1))


def load_return(model, block, offset):
    model.returns[return_index(block)] = ReturnPosition(True, return_tag(block), offset)


# LOOKUP ANSWER
def test_sizes():
    model = BtbModel()
    assert len(model.ways) * WAYS == ENTRIES == 4096
    assert [len(macro) for macro in model.shadow] == [128, 128]
    assert len(model.returns) == 16


def test_two_branches_at_or_after_the_start_byte():
    model = BtbModel()
    model.cycle(update=Update(BLOCK + 4, CONDITIONAL, BLOCK + 0x80))
    model.cycle(update=Update(BLOCK + 9, CALL, BLOCK + 0x1000))
    model.cycle(update=Update(BLOCK + 20, JUMP, BLOCK + 0x40))

    answer, _ = model.answer(BLOCK)
    assert branches(answer) == [("btb", 4, CONDITIONAL), ("btb", 9, CALL)]
    assert [slot.way for slot in answer.slots] == [0, 1]
    assert answer.slots[1].target == BLOCK + 0x1000
    assert branches(model.answer(BLOCK + 5)[0]) == [("btb", 9, CALL), ("btb", 20, JUMP)]
    assert branches(model.answer(BLOCK + 21)[0]) == []
    assert branches(model.answer(BLOCK + (1 << 35))[0]) == []


def test_shadow_call_before_a_btb_branch_is_answered_and_prefilled():
    model = BtbModel()
    line = bytearray.fromhex("90" * 64)
    line[8:13] = bytes.fromhex("E8 00 01 00 00")
    line[22:24] = bytes.fromhex("74 10")
    decoded = model.decode_line(BLOCK, 16, 23, bytes(line))
    assert decoded.blocks[0].jump.offset == 12
    model.cycle(update=Update(BLOCK + 23, CONDITIONAL, BLOCK + 0x30))

    result = model.cycle(fetch0=BLOCK)
    assert branches(result.answers[0]) == [("shadow", 12, CALL), ("btb", 23, CONDITIONAL)]
    assert result.answers[0].slots[0].target == BLOCK + 13 + 0x100
    assert result.prefills_queued == 1

    written = model.cycle()
    assert written.write.source == "prefill"
    answer, _ = model.answer(BLOCK)
    assert branches(answer) == [("btb", 12, CALL), ("btb", 23, CONDITIONAL)]
    assert answer.slots[0].target == BLOCK + 13 + 0x100
    assert model.counters["prefill_written"] == 1


def test_btb_wins_equal_offsets_and_shadow_return_target_is_zero():
    model = BtbModel()
    load_shadow(model, BLOCK, 9, CALL, BLOCK + 0x500)
    load_return(model, BLOCK, 15)
    model.cycle(update=Update(BLOCK + 9, JUMP, BLOCK + 0x700))

    result = model.cycle(fetch0=BLOCK)
    answer = result.answers[0]
    assert branches(answer) == [("btb", 9, JUMP), ("shadow", 15, RETURN)]
    assert answer.slots[0].target == BLOCK + 0x700
    assert answer.slots[1].target == 0
    assert result.prefills_queued == 1
    assert model.prefills[0].type == RETURN and model.prefills[0].target == 0


def test_enables():
    model = BtbModel()
    load_shadow(model, BLOCK, 3, JUMP, BLOCK)
    model.cycle(update=Update(BLOCK + 9, JUMP, BLOCK))

    model.enable = ENABLE_ALL & ~ENABLE_SHADOW
    assert branches(model.answer(BLOCK)[0]) == [("btb", 9, JUMP)]
    model.enable = ENABLE_ALL & ~ENABLE_LOOKUP
    assert branches(model.answer(BLOCK)[0]) == [("shadow", 3, JUMP)]
    model.enable = ENABLE_LOOKUP | ENABLE_SHADOW
    result = model.cycle(fetch0=BLOCK)
    assert result.answers[0].shadow_hit and result.prefills_queued == 0


def test_pins():
    model = BtbModel()
    load_shadow(model, BLOCK, 3, JUMP, BLOCK + 0x123)
    model.cycle(update=Update(BLOCK + 9, CALL, BLOCK + 0x456))
    pins = model.answer(BLOCK)[0].pins()
    assert pins["hit"] == 0b11
    assert pins["source"] == 0b01
    assert pins["way"] == 0
    assert pins["offset"] == 3 | (9 << 5)
    assert pins["type"] == JUMP | (CALL << 3)
    assert pins["target"] == (BLOCK + 0x123) | ((BLOCK + 0x456) << 57)


# WAY CHOICE AND UPDATES
def test_way_choice_lowest_invalid_then_round_robin_per_group():
    model = BtbModel()
    set_index = btb_set(BLOCK)
    for offset in range(4):
        model.cycle(update=Update(BLOCK + offset, JUMP, BLOCK))
    assert [entry.offset for entry in model.ways[set_index]] == [0, 1, 2, 3]

    model.cycle(update=Update(BLOCK + 4, JUMP, BLOCK))
    model.cycle(update=Update(BLOCK + 5, JUMP, BLOCK))
    assert [entry.offset for entry in model.ways[set_index]] == [4, 5, 2, 3]
    assert model.round_robin[btb_group(BLOCK)] == 2

    model.cycle(update=Update(BLOCK + 1, JUMP, BLOCK, invalidate=True, way=1))
    assert not model.ways[set_index][1].valid
    model.cycle(update=Update(BLOCK + 6, JUMP, BLOCK))
    assert model.ways[set_index][1].offset == 6
    assert model.round_robin[btb_group(BLOCK)] == 2

    other = BLOCK + 0x80          # same group, next row
    for offset in range(5):
        model.cycle(update=Update(other + offset, JUMP, other))
    assert model.ways[btb_set(other)][2].offset == 4
    assert model.round_robin[btb_group(BLOCK)] == 3
    assert model.round_robin[btb_group(BLOCK + 0x20)] == 0


def test_named_way_rewrite_and_invalidate():
    model = BtbModel()
    set_index = btb_set(BLOCK)
    model.cycle(update=Update(BLOCK + 7, JUMP, BLOCK + 0x10))
    model.cycle(update=Update(BLOCK + 7, JUMP, BLOCK + 0x20, way=2))
    assert model.ways[set_index][2] == BtbEntry(True, btb_tag(BLOCK), 7, JUMP, (BLOCK + 0x20) & ((1 << 35) - 1))

    before = list(model.ways[set_index])
    result = model.cycle(update=Update(BLOCK + 7, JUMP, 0, invalidate=True))
    assert result.update_taken and result.write is None
    assert model.ways[set_index] == before

    model.cycle(update=Update(BLOCK + 7, JUMP, 0, invalidate=True, way=0))
    assert [entry.valid for entry in model.ways[set_index]] == [False, False, True, False]


def test_target_outside_the_region_invalidates_the_named_way():
    model = BtbModel()
    set_index = btb_set(BLOCK)
    model.cycle(update=Update(BLOCK + 7, JUMP, BLOCK + 0x10))
    far = BLOCK + (1 << 35)

    before = list(model.ways[set_index])
    assert model.cycle(update=Update(BLOCK + 7, JUMP, far)).write is None
    assert model.ways[set_index] == before

    model.cycle(update=Update(BLOCK + 7, JUMP, far, way=0))
    assert not model.ways[set_index][0].valid


def test_skid_buffer_takes_two_updates():
    model = BtbModel()
    model.skid.extend([Update(BLOCK, JUMP, BLOCK)] * 2)
    assert not model.cycle(update=Update(BLOCK + 1, JUMP, BLOCK)).update_taken
    assert model.cycle(update=Update(BLOCK + 1, JUMP, BLOCK)).update_taken


# DUPLICATE WAYS
def test_duplicate_ways_are_answered_once_and_removed():
    model = BtbModel()
    set_index = btb_set(BLOCK)
    model.cycle(update=Update(BLOCK + 9, CALL, BLOCK + 0x100, way=1))
    model.cycle(update=Update(BLOCK + 9, CALL, BLOCK + 0x200, way=3))

    result = model.cycle(fetch0=BLOCK)
    assert branches(result.answers[0]) == [("btb", 9, CALL)]
    assert result.answers[0].slots[0].way == 1
    assert model.duplicate == (set_index, (3,))

    result = model.cycle()
    assert result.write.source == "duplicate"
    assert [entry.valid for entry in model.ways[set_index]] == [False, True, False, False]


def test_every_duplicate_way_is_removed_one_way_a_write():
    model = BtbModel()
    set_index = btb_set(BLOCK)
    for way in (0, 2, 3):
        model.cycle(update=Update(BLOCK + 9, CALL, BLOCK + 0x100 * way, way=way))
    answer = model.cycle(fetch0=BLOCK).answers[0]
    assert [(slot.way, slot.target) for slot in answer.slots] == [(0, BLOCK)]
    assert model.duplicate == (set_index, (2, 3))
    assert model.cycle().write.ways == (2,)
    assert model.duplicate == (set_index, (3,))
    assert model.cycle(fetch0=BLOCK).write.ways == (3,)
    assert model.duplicate is None
    assert model.cycle().write is None
    assert [entry.valid for entry in model.ways[set_index]] == [True, False, False, False]


def test_duplicate_invalidate_is_discarded_by_a_write_to_its_set():
    model = BtbModel()
    set_index = btb_set(BLOCK)
    model.cycle(update=Update(BLOCK + 9, CALL, BLOCK, way=0))
    model.cycle(update=Update(BLOCK + 9, CALL, BLOCK, way=2))
    model.cycle(fetch0=BLOCK)
    assert model.duplicate == (set_index, (2,))
    model.skid.append(Update(BLOCK + 3, JUMP, BLOCK))
    model.cycle()
    assert model.duplicate is None
    idle(model, 2)
    assert model.ways[set_index][2].valid


# PREFILL QUEUE
def shadow_blocks(count):
    return [BLOCK + 0x100 * index for index in range(count)]


def test_full_queue_drops_and_counts():
    model = BtbModel()
    blocks = shadow_blocks(PREFILL_DEPTH + 2)
    for block in blocks:
        load_shadow(model, block, 5, JUMP, block)
    busy = Update(REGION + 0x10_0000, JUMP, REGION)
    for block in blocks:
        model.cycle(fetch0=block, update=busy)
    assert model.counters["prefill_written"] == 0
    assert model.counters["prefill_queued"] == PREFILL_DEPTH
    assert model.counters["prefill_dropped"] == 2
    settle(model)
    assert model.counters["prefill_written"] == PREFILL_DEPTH


def test_prefill_matching_a_queued_prefill_is_dropped():
    model = BtbModel()
    load_shadow(model, BLOCK, 5, JUMP, BLOCK)
    model.skid.extend([Update(REGION + 0x10_0000, JUMP, REGION)] * 2)
    model.cycle(fetch0=BLOCK)
    model.cycle(fetch0=BLOCK)
    assert model.counters["prefill_queued"] == 1
    assert model.counters["prefill_dropped"] == 1


def test_prefill_matching_a_recent_write_is_dropped():
    model = BtbModel()
    model.enable = ENABLE_ALL & ~ENABLE_LOOKUP
    load_shadow(model, BLOCK, 5, JUMP, BLOCK)
    model.cycle(update=Update(BLOCK + 5, JUMP, BLOCK))
    assert model.cycle(fetch0=BLOCK).prefills_dropped == 1
    idle(model, 1)
    assert model.cycle(fetch0=BLOCK).prefills_dropped == 1
    assert model.cycle(fetch0=BLOCK).prefills_queued == 1

    fresh = BtbModel()
    fresh.enable = ENABLE_ALL & ~ENABLE_LOOKUP
    load_shadow(fresh, BLOCK, 5, JUMP, BLOCK)
    assert fresh.cycle(fetch0=BLOCK, update=Update(BLOCK + 5, JUMP, BLOCK)).prefills_dropped == 1


def test_write_to_a_queued_prefill_removes_it():
    model = BtbModel()
    load_shadow(model, BLOCK, 5, JUMP, BLOCK)
    assert model.cycle(fetch0=BLOCK).prefills_queued == 1
    result = model.cycle(update=Update(BLOCK + 5, JUMP, BLOCK + 0x40))
    assert result.write.source == "update" and result.prefills_dropped == 1
    assert model.prefills == []
    idle(model, 2)
    assert model.counters["prefill_written"] == 0
    assert sum(entry.valid for entry in model.ways[btb_set(BLOCK)]) == 1


def test_prefill_takes_the_way_free_when_it_is_performed():
    model = BtbModel()
    set_index = btb_set(BLOCK)
    load_shadow(model, BLOCK, 5, JUMP, BLOCK + 0x300)
    model.skid.append(Update(BLOCK + 1, JUMP, BLOCK))
    model.cycle(fetch0=BLOCK, update=Update(BLOCK + 2, JUMP, BLOCK))
    model.cycle()
    assert model.cycle().write.source == "prefill"
    assert [entry.offset for entry in model.ways[set_index]][:3] == [1, 2, 5]


# PORTS
def test_conflict_and_shared_shadow_macro():
    model = BtbModel()
    other = BLOCK + 0x80                  # same group as BLOCK
    load_shadow(model, BLOCK + 0x40, 4, JUMP, BLOCK)  # group 2, macro 0
    result = model.cycle(fetch0=BLOCK, fetch1=other)
    assert result.answers[1].conflict and result.answers[1].slots == []
    assert model.counters["conflicts"] == 1 and model.counters["lookups"] == 2

    result = model.cycle(fetch0=BLOCK, fetch1=BLOCK + 0x40)
    assert not result.answers[1].conflict and result.answers[1].slots == []
    result = model.cycle(fetch0=BLOCK + 0x20, fetch1=BLOCK + 0x40)
    assert branches(result.answers[1]) == [("shadow", 4, JUMP)]


# DECODER WRITES
def test_lines_without_unused_bytes_are_not_decoded():
    model = BtbModel()
    data = bytes.fromhex("C3" + "90" * 63)
    assert model.decode_line(BLOCK, 0, 63, data) is None
    assert not model.returns[return_index(BLOCK)].valid
    assert model.decode_line(BLOCK, 1, 63, data) is not None
    assert model.returns[return_index(BLOCK)] == ReturnPosition(True, return_tag(BLOCK), 0)
    model.decode_line(BLOCK, 0, 62, bytes.fromhex("90" * 63 + "C3"))
    assert model.returns[return_index(BLOCK + 32)] == ReturnPosition(True, return_tag(BLOCK + 32), 31)


def test_second_duplicate_is_not_recorded_while_the_register_is_full():
    model = BtbModel()
    other = BLOCK + 0x20
    for block in (BLOCK, other):
        model.cycle(update=Update(block + 9, CALL, block, way=0))
        model.cycle(update=Update(block + 9, CALL, block, way=1))
    model.skid.extend([Update(REGION + 0x10_0000, JUMP, REGION)] * 2)
    model.cycle(fetch0=BLOCK)
    model.cycle(fetch0=other)
    assert model.duplicate == (btb_set(BLOCK), (1,))
