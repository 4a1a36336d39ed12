import random

import pytest

from ldpc_model import (COLUMNS, CORRECTED, EARLY_ABORT, FRAMING_LONG, FRAMING_SHORT, RESET_CONFIG, Table, decode,
                        pack_status)
from ldpc_parity import (BUFFER_ERROR, CHECK_LATENCY, ERR_COUNT, ERR_INJECT, ERR_STATUS, FLAG0, FLAG1, OUTBUF, PAGE0,
                         PAGE1, TABLE, Error, ParityBlock, RecordErrors, codeword_accesses, lane_count, lane_parity,
                         macro_words)

ALL_MEMORIES = (PAGE0, PAGE1, FLAG0, FLAG1, OUTBUF, TABLE)


def word(code, address):
    return random.Random(code * COLUMNS + address).getrandbits(16 * lane_count(code))


def settle(block, records=None, cycles=CHECK_LATENCY):
    for _ in range(cycles):
        reported = block.clock()
        if records is not None:
            records.report(reported)


def load(block, code, addresses=range(COLUMNS)):
    for address in addresses:
        block.clock(writes=[(code, address, word(code, address))])


def read_now(block, reads, register=None):
    # issue the reads, then clock until their errors have reached the registers
    block.clock(reads=reads, register=register)
    reported = []
    for _ in range(CHECK_LATENCY):
        reported = block.clock()
    return reported


def loaded_block():
    block = ParityBlock()
    for code in ALL_MEMORIES:
        load(block, code)
    return block


def run(block, records, accesses, first, last, registers=None):
    registers = registers or {}
    for cycle in range(first, last):
        reads, writes = accesses.get(cycle, ([], []))
        writes = [(code, address, word(code, address)) for code, address in writes]
        records.report(block.clock(writes, reads, registers.get(cycle)))


def decode_codeword(block, records, tag, iterations, page, registers=None):
    accesses, decision = codeword_accesses(iterations, page)
    records.start(tag, page)
    run(block, records, accesses, 0, decision, registers)
    records.decide()
    run(block, records, accesses, decision, max(accesses) + 1 + CHECK_LATENCY, registers)


def drain(block, records, tag):
    records.start_drain(tag)
    for address in range(COLUMNS):
        records.report(block.clock(reads=[(OUTBUF, address)]))
    settle(block, records)
    records.end_drain()


# lanes and macros

def test_lane_parity_is_even():
    assert lane_parity(0, 8) == 0
    assert lane_parity(0xFFFF, 8) == 0
    assert lane_parity(0x0001, 8) == 0x01
    assert lane_parity(0x8000 << 48 | 0x0003 << 112 | 0x0007 << 16, 8) == 0x0A
    assert lane_parity(0x0001 << 48 | 0x0001 << 64, 4) == 0x08

    rng = random.Random(3)
    for _ in range(200):
        data = rng.getrandbits(128)
        parity = lane_parity(data, 8)
        for lane in range(8):
            lane_ones = ((data >> (16 * lane)) & 0xFFFF).bit_count() + (parity >> lane & 1)
            assert lane_ones % 2 == 0


def test_macro_words():
    data = 0x0007 << 112 | 0x0001 << 16 | 0x0003
    parity = lane_parity(data, 8)
    assert parity == 0x82
    assert macro_words(data, parity, 8) == [0x2_0001_0003, 0x0_0000_0000, 0x0_0000_0000, 0x2_0007_0000]
    table_word = 0x0001 << 48 | 0x0101 << 32 | 0x0100
    assert macro_words(table_word, lane_parity(table_word, 4), 4) == [0x1_0000_0100, 0x2_0001_0101]


def test_lane_numbering():
    block = loaded_block()
    for lane in range(8):
        block.memories[PAGE0].flip_data(9, 16 * lane + 5)
        assert read_now(block, [(PAGE0, 9)], register=(ERR_STATUS, 1)) == [Error(PAGE0, 9, lane)]
        assert block.read_register(ERR_STATUS) == 0x0009_0001 | lane << 8
        block.memories[PAGE0].flip_data(9, 16 * lane + 5)
    for lane in range(4):
        block.memories[TABLE].flip_parity(200, lane)
        assert read_now(block, [(TABLE, 200)], register=(ERR_STATUS, 1)) == [Error(TABLE, 200, lane)]
        assert block.read_register(ERR_STATUS) == 0x00C8_0051 | lane << 8
        block.memories[TABLE].flip_parity(200, lane)


def test_lowest_lane_in_error_is_reported():
    block = loaded_block()
    block.memories[OUTBUF].flip_data(255, 16 * 6)
    block.memories[OUTBUF].flip_parity(255, 3)
    assert read_now(block, [(OUTBUF, 255)]) == [Error(OUTBUF, 255, 3)]
    assert block.read_register(ERR_STATUS) == 0x00FF_0341
    assert block.read_register(ERR_COUNT) == 1


def test_error_reaches_the_registers_in_the_second_cycle_after_the_read():
    block = loaded_block()
    block.memories[FLAG1].flip_parity(17, 0)
    assert block.clock(reads=[(FLAG1, 17)]) == []
    assert block.clock() == []
    assert block.read_register(ERR_COUNT) == 0
    assert block.clock() == [Error(FLAG1, 17, 0)]
    assert block.read_register(ERR_COUNT) == 1
    assert block.read_register(ERR_STATUS) == 0x0011_0031


def test_read_data_is_unchanged():
    block = loaded_block()
    block.memories[PAGE1].flip_data(4, 100)
    data, error = block.memories[PAGE1].read(4)
    assert data == word(PAGE1, 4) ^ 1 << 100
    assert error == Error(PAGE1, 4, 6)


# registers

def test_register_reset_values():
    block = ParityBlock()
    assert [block.read_register(address) for address in (ERR_STATUS, ERR_COUNT, ERR_INJECT)] == [0, 0, 0]
    with pytest.raises(ValueError):
        block.read_register(0x10C)
    with pytest.raises(ValueError):
        block.clock(register=(0x0FC, 1))


def test_status_holds_the_first_error():
    block = loaded_block()
    block.memories[FLAG0].flip_parity(30, 2)
    block.memories[PAGE0].flip_parity(31, 7)
    read_now(block, [(FLAG0, 30)])
    read_now(block, [(PAGE0, 31)])
    assert block.read_register(ERR_STATUS) == 0x001E_0221
    assert block.read_register(ERR_COUNT) == 2


def test_status_clears_only_on_a_one_in_bit_zero():
    block = loaded_block()
    block.memories[PAGE1].flip_parity(2, 1)
    read_now(block, [(PAGE1, 2)])
    block.clock(register=(ERR_STATUS, 0xFFFF_FFFE))
    assert block.read_register(ERR_STATUS) == 0x0002_0111
    block.clock(register=(ERR_STATUS, 0x0000_0001))
    assert block.read_register(ERR_STATUS) == 0x0000_0000
    assert block.read_register(ERR_COUNT) == 1


def test_status_clear_and_error_in_one_cycle_hold_the_new_error():
    block = loaded_block()
    block.memories[PAGE1].flip_parity(2, 1)
    block.memories[OUTBUF].flip_parity(77, 4)
    read_now(block, [(PAGE1, 2)])
    block.clock(reads=[(OUTBUF, 77)])
    block.clock()
    assert block.clock(register=(ERR_STATUS, 1)) == [Error(OUTBUF, 77, 4)]
    assert block.read_register(ERR_STATUS) == 0x004D_0441


def test_status_takes_the_lowest_code_of_one_cycle():
    block = loaded_block()
    block.memories[TABLE].flip_parity(3, 0)
    block.memories[FLAG1].flip_parity(40, 2)
    block.memories[PAGE1].flip_parity(7, 5)
    read_now(block, [(TABLE, 3), (FLAG1, 40), (PAGE1, 7)])
    assert block.read_register(ERR_STATUS) == 0x0007_0511
    assert block.read_register(ERR_COUNT) == 3


def test_count_adds_two_for_two_memories_in_one_cycle():
    block = loaded_block()
    block.memories[PAGE0].flip_parity(0, 0)
    block.memories[OUTBUF].flip_parity(0, 0)
    read_now(block, [(PAGE0, 0), (OUTBUF, 0)])
    assert block.read_register(ERR_COUNT) == 2
    read_now(block, [(OUTBUF, 0)])
    assert block.read_register(ERR_COUNT) == 3


def test_count_is_cleared_by_any_write():
    block = loaded_block()
    block.memories[FLAG0].flip_parity(8, 6)
    for value in (0x0000_0000, 0xFFFF_FFFF, 0x0000_0005):
        read_now(block, [(FLAG0, 8)])
        read_now(block, [(FLAG0, 8)])
        assert block.read_register(ERR_COUNT) == 2
        block.clock(register=(ERR_COUNT, value))
        assert block.read_register(ERR_COUNT) == 0


def test_count_write_and_errors_in_one_cycle_keep_that_cycle_errors():
    block = loaded_block()
    for code in (PAGE1, FLAG0, TABLE):
        block.memories[code].flip_parity(12, 1)
    for _ in range(5):
        read_now(block, [(TABLE, 12)])
    assert block.read_register(ERR_COUNT) == 5
    block.clock(reads=[(PAGE1, 12), (FLAG0, 12)])
    block.clock()
    assert len(block.clock(register=(ERR_COUNT, 0x1234))) == 2
    assert block.read_register(ERR_COUNT) == 2


def test_count_saturates():
    block = loaded_block()
    block.memories[PAGE0].flip_parity(1, 0)
    block.memories[PAGE1].flip_parity(1, 0)
    for _ in range(32767):
        block.clock(reads=[(PAGE0, 1), (PAGE1, 1)])
    settle(block)
    assert block.read_register(ERR_COUNT) == 0xFFFE
    read_now(block, [(PAGE0, 1), (PAGE1, 1)])
    assert block.read_register(ERR_COUNT) == 0xFFFF
    read_now(block, [(PAGE0, 1)])
    assert block.read_register(ERR_COUNT) == 0xFFFF
    block.clock(register=(ERR_COUNT, 0))
    assert block.read_register(ERR_COUNT) == 0


# injection

@pytest.mark.parametrize("code, field, lane", [
    (PAGE0, 7, 7), (PAGE1, 0, 0), (FLAG0, 3, 3), (FLAG1, 5, 5), (OUTBUF, 1, 1), (TABLE, 6, 2), (TABLE, 3, 3)])
def test_injection_per_memory(code, field, lane):
    block = loaded_block()
    value = 0x100 | field << 4 | code
    block.clock(register=(ERR_INJECT, value))
    assert block.read_register(ERR_INJECT) == value

    # the next write of the chosen memory takes it, at whatever address
    block.clock(writes=[(code, 66, word(code, 66))])
    assert block.read_register(ERR_INJECT) == value & 0x0FF
    stored = block.memories[code]
    assert stored.parity[66] == lane_parity(word(code, 66), stored.lanes) ^ 1 << lane
    assert stored.data[66] == word(code, 66)
    clean = macro_words(word(code, 66), lane_parity(word(code, 66), stored.lanes), stored.lanes)
    difference = [a ^ b for a, b in zip(stored.macro_words(66), clean)]
    assert difference == [1 << (32 + lane % 2) if k == lane // 2 else 0 for k in range(stored.lanes // 2)]

    read_now(block, [(code, 66)])
    assert block.read_register(ERR_STATUS) == 0x0042_0001 | code << 4 | lane << 8
    block.clock(writes=[(code, 67, word(code, 67))])
    read_now(block, [(code, 67)])
    assert block.read_register(ERR_COUNT) == 1


def test_injection_waits_for_its_memory():
    block = loaded_block()
    block.clock(register=(ERR_INJECT, 0x153))
    for code in (PAGE0, PAGE1, FLAG0, OUTBUF, TABLE):
        block.clock(writes=[(code, 5, word(code, 5))])
        read_now(block, [(code, 5)])
    assert block.read_register(ERR_INJECT) == 0x153
    assert block.read_register(ERR_COUNT) == 0
    block.clock(writes=[(FLAG1, 5, word(FLAG1, 5))])
    assert block.read_register(ERR_INJECT) == 0x053
    read_now(block, [(FLAG1, 5)])
    assert block.read_register(ERR_STATUS) == 0x0005_0531


@pytest.mark.parametrize("value", [0x176, 0x107])
def test_codes_six_and_seven_stay_pending(value):
    block = ParityBlock()
    block.clock(register=(ERR_INJECT, value))
    for code in ALL_MEMORIES:
        load(block, code)
    for code in ALL_MEMORIES:
        read_now(block, [(code, 0)])
    assert block.read_register(ERR_INJECT) == value
    assert block.read_register(ERR_COUNT) == 0


def test_write_with_pending_clear_cancels():
    block = loaded_block()
    block.clock(register=(ERR_INJECT, 0x113))
    block.clock(register=(ERR_INJECT, 0x013))
    assert block.read_register(ERR_INJECT) == 0x013
    block.clock(writes=[(FLAG1, 9, word(FLAG1, 9))])
    read_now(block, [(FLAG1, 9)])
    assert block.read_register(ERR_COUNT) == 0


def test_new_injection_replaces_pending_one():
    block = loaded_block()
    block.clock(register=(ERR_INJECT, 0x110))
    block.clock(register=(ERR_INJECT, 0x132))
    block.clock(writes=[(PAGE0, 20, word(PAGE0, 20))])
    block.clock(writes=[(FLAG0, 21, word(FLAG0, 21))])
    assert block.read_register(ERR_INJECT) == 0x032
    read_now(block, [(PAGE0, 20)])
    read_now(block, [(FLAG0, 21)])
    assert block.read_register(ERR_STATUS) == 0x0015_0321
    assert block.read_register(ERR_COUNT) == 1


def test_register_write_and_memory_write_in_one_cycle():
    block = loaded_block()

    # the memory write takes the pending injection, and the register write arms the next
    block.clock(register=(ERR_INJECT, 0x110))
    block.clock(writes=[(PAGE0, 50, word(PAGE0, 50))], register=(ERR_INJECT, 0x104))
    assert block.read_register(ERR_INJECT) == 0x104
    block.clock(writes=[(OUTBUF, 51, word(OUTBUF, 51))])
    assert block.read_register(ERR_INJECT) == 0x004
    read_now(block, [(PAGE0, 50)])
    read_now(block, [(OUTBUF, 51)])
    assert block.read_register(ERR_STATUS) == 0x0032_0101
    assert block.read_register(ERR_COUNT) == 2

    # with nothing pending the write in that cycle is clean and the following one is injected
    block.clock(register=(ERR_STATUS, 1))
    block.clock(writes=[(PAGE1, 60, word(PAGE1, 60))], register=(ERR_INJECT, 0x151))
    block.clock(writes=[(PAGE1, 61, word(PAGE1, 61))])
    read_now(block, [(PAGE1, 60)])
    read_now(block, [(PAGE1, 61)])
    assert block.read_register(ERR_STATUS) == 0x003D_0511
    assert block.read_register(ERR_COUNT) == 3


def test_a_memory_takes_one_access_a_cycle():
    block = loaded_block()
    with pytest.raises(ValueError):
        block.clock(writes=[(PAGE0, 1, 0)], reads=[(PAGE0, 2)])


# checked reads and resets

def test_unwritten_buffer_word_is_never_read():
    block = ParityBlock()
    for code in (PAGE0, PAGE1, FLAG0, FLAG1, OUTBUF):
        with pytest.raises(ValueError):
            block.clock(reads=[(code, 0)])


def test_never_written_table_word_does_not_report():
    block = ParityBlock()

    # power-up content with a wrong parity bit
    block.memories[TABLE].write(4, 0x0001_0000, inverted_lane=2)
    block.memories[TABLE].written[4] = False
    assert read_now(block, [(TABLE, 4)]) == []
    assert read_now(block, [(TABLE, 5)]) == []
    assert block.read_register(ERR_COUNT) == 0
    block.clock(register=(ERR_INJECT, 0x125))
    block.clock(writes=[(TABLE, 4, 0x0001_0000)])
    assert read_now(block, [(TABLE, 4)]) == [Error(TABLE, 4, 2)]


def test_table_word_of_before_the_core_reset_is_not_checked():
    block = ParityBlock()
    block.clock(register=(ERR_INJECT, 0x115))
    block.clock(writes=[(TABLE, 33, word(TABLE, 33))])
    read_now(block, [(TABLE, 33)])
    assert block.read_register(ERR_STATUS) == 0x0021_0151

    block.core_reset()
    assert read_now(block, [(TABLE, 33)]) == []
    assert block.read_register(ERR_STATUS) == 0
    block.clock(writes=[(TABLE, 33, word(TABLE, 33))])
    assert read_now(block, [(TABLE, 33)]) == []
    block.memories[TABLE].flip_parity(33, 1)
    assert read_now(block, [(TABLE, 33)]) == [Error(TABLE, 33, 1)]


def test_core_reset_clears_registers_injection_and_written_bits():
    block = loaded_block()
    block.memories[PAGE0].flip_parity(3, 3)
    read_now(block, [(PAGE0, 3)])
    block.clock(register=(ERR_INJECT, 0x115))
    block.clock(reads=[(PAGE0, 3)])
    block.core_reset()
    assert [block.read_register(address) for address in (ERR_STATUS, ERR_COUNT, ERR_INJECT)] == [0, 0, 0]
    assert not any(any(memory.written) for memory in block.memories)

    # the read in flight is lost and the cancelled injection leaves the next table write clean
    settle(block)
    block.clock(writes=[(TABLE, 8, word(TABLE, 8))])
    read_now(block, [(TABLE, 8)])
    assert block.read_register(ERR_COUNT) == 0


def test_apb_reset_leaves_registers_injection_and_written_bits():
    block = loaded_block()
    block.memories[FLAG1].flip_parity(9, 7)
    read_now(block, [(FLAG1, 9)])
    block.clock(register=(ERR_INJECT, 0x125))
    before = [block.read_register(address) for address in (ERR_STATUS, ERR_COUNT, ERR_INJECT)]
    assert before == [0x0009_0731, 1, 0x125]

    block.apb_reset()
    assert [block.read_register(address) for address in (ERR_STATUS, ERR_COUNT, ERR_INJECT)] == before
    assert all(block.memories[TABLE].written)
    block.clock(writes=[(TABLE, 8, word(TABLE, 8))])
    assert read_now(block, [(TABLE, 8)]) == [Error(TABLE, 8, 2)]


# status record

@pytest.fixture(scope="module")
def table():
    from conftest import REPOSITORY
    return Table.from_file(REPOSITORY / "tests" / "cases" / "table_main.hex")


def test_clean_record_is_unchanged():
    block = loaded_block()
    records = RecordErrors()
    decode_codeword(block, records, 0, 3, PAGE1)
    drain(block, records, 0)
    status = pack_status(EARLY_ABORT, -2, 3, 226, 130, 97)
    assert records.record(0, status) == status
    assert block.read_register(ERR_COUNT) == 0


def test_page_word_reports_in_every_pass(table):
    received = [0] * COLUMNS
    received[77] = 1 << 5
    result = decode(table, received, RESET_CONFIG)
    assert result.iterations == 1

    block = loaded_block()
    records = RecordErrors()
    block.clock(register=(ERR_INJECT, 0x140))
    load(block, PAGE0)
    decode_codeword(block, records, 0, result.iterations, PAGE0)
    assert block.read_register(ERR_COUNT) == 2
    assert block.read_register(ERR_STATUS) == 0x0000_0401
    assert records.record(0, result.status()) == pack_status(CORRECTED, 0, 1, 0, 1, 0) | BUFFER_ERROR
    assert records.record(0, result.status()) == 0x0000_0001_0000_2100


def test_clean_codeword_copy_pass_is_checked():
    block = loaded_block()
    records = RecordErrors()
    block.memories[PAGE1].flip_data(255, 127)
    decode_codeword(block, records, 0, 0, PAGE1)
    assert block.read_register(ERR_COUNT) == 2
    assert records.record(0, 0) == BUFFER_ERROR


@pytest.mark.parametrize("code, iterations, count", [
    (FLAG1, 1, 0), (FLAG1, 2, 1), (FLAG1, 3, 1), (FLAG0, 2, 0), (FLAG0, 3, 1)])
def test_flag_word_reports_when_the_next_iteration_reads_it(code, iterations, count):
    block = loaded_block()
    records = RecordErrors()
    block.clock(register=(ERR_INJECT, 0x170 | code))
    decode_codeword(block, records, 0, iterations, PAGE0)
    assert block.read_register(ERR_INJECT) == 0x070 | code
    assert block.read_register(ERR_COUNT) == count
    assert block.read_register(ERR_STATUS) == (0x0000_0701 | code << 4 if count else 0)
    assert records.record(0, 0x0300) == (0x0300 | BUFFER_ERROR if count else 0x0300)


def test_flag_injection_after_column_251_stays_pending():
    block = loaded_block()
    records = RecordErrors()

    # iteration 1 writes its last flag1 word in cycle 513
    decode_codeword(block, records, 0, 2, PAGE0, registers={514: (ERR_INJECT, 0x113)})
    assert block.read_register(ERR_INJECT) == 0x113
    assert block.read_register(ERR_COUNT) == 0

    decode_codeword(block, records, 1, 3, PAGE1)
    assert block.read_register(ERR_INJECT) == 0x013
    assert block.read_register(ERR_STATUS) == 0x0000_0131
    assert records.record(0, 0x0200) == 0x0200
    assert records.record(1, 0x0300) == 0x0300 | BUFFER_ERROR


@pytest.mark.parametrize("iterations, count", [(1, 1), (2, 0), (3, 0)])
def test_output_word_rewritten_before_the_drain_reports_nothing(iterations, count):
    block = loaded_block()
    records = RecordErrors()
    block.clock(register=(ERR_INJECT, 0x124))
    decode_codeword(block, records, 0, iterations, PAGE0)
    assert block.read_register(ERR_COUNT) == 0
    drain(block, records, 0)
    assert block.read_register(ERR_COUNT) == count
    assert block.read_register(ERR_STATUS) == (0x0000_0241 if count else 0)
    assert records.record(0, 0x0100) == (0x0100 | BUFFER_ERROR if count else 0x0100)


def test_table_word_reports_in_every_pass_of_every_decode():
    block = loaded_block()
    records = RecordErrors()
    block.clock(register=(ERR_INJECT, 0x165))
    block.clock(writes=[(TABLE, 10, word(TABLE, 10))])
    decode_codeword(block, records, 0, 3, PAGE0)
    decode_codeword(block, records, 1, 1, PAGE1)
    assert block.read_register(ERR_COUNT) == 6
    assert block.read_register(ERR_STATUS) == 0x000A_0251
    assert records.record(0, 0x0300) == 0x2300
    assert records.record(1, 0x0100) == 0x2100

    block.clock(writes=[(TABLE, 10, word(TABLE, 10))])
    decode_codeword(block, records, 2, 3, PAGE0)
    assert block.read_register(ERR_COUNT) == 6
    assert records.record(2, 0x0300) == 0x0300


def test_two_errors_in_one_codeword():
    block = loaded_block()
    records = RecordErrors()

    # table column 12 and page column 10 are read in cycle 12 of every pass
    block.memories[TABLE].flip_parity(12, 3)
    block.memories[PAGE0].flip_data(10, 16 * 6 + 2)
    decode_codeword(block, records, 0, 2, PAGE0)
    assert block.read_register(ERR_COUNT) == 6
    assert block.read_register(ERR_STATUS) == 0x000A_0601

    block.clock(register=(ERR_STATUS, 1))
    block.memories[PAGE1].flip_parity(200, 0)
    decode_codeword(block, records, 1, 1, PAGE1)
    assert block.read_register(ERR_COUNT) == 10
    assert block.read_register(ERR_STATUS) == 0x000C_0351
    assert records.record(1, 0x0100) == 0x2100


def test_errors_after_the_decision_belong_to_no_record():
    records = RecordErrors()
    records.start(0, PAGE0)
    records.decide()
    records.report([Error(PAGE0, 3, 0), Error(FLAG0, 3, 0), Error(TABLE, 3, 0)])
    assert records.record(0, 0x0300) == 0x0300


def test_drain_errors_mark_the_drained_codeword_only():
    block = loaded_block()
    records = RecordErrors()
    decode_codeword(block, records, 0, 1, PAGE0)
    block.memories[OUTBUF].flip_parity(100, 5)

    records.start_drain(0)
    records.start(1, PAGE1)
    for address in range(COLUMNS):
        reads = [(OUTBUF, address), (PAGE1, address)]
        records.report(block.clock(reads=reads))
    settle(block, records)
    records.end_drain()
    records.decide()
    assert records.record(0, 0x0100) == 0x2100
    assert records.record(1, 0x0100) == 0x0100
    assert block.read_register(ERR_STATUS) == 0x0064_0541


def test_other_page_does_not_mark_the_decoding_codeword():
    records = RecordErrors()
    records.start(4, PAGE1)
    records.report([Error(PAGE0, 0, 0), Error(OUTBUF, 0, 0)])
    records.decide()
    assert records.record(4, 0x0100) == 0x0100


def test_framing_record_has_the_buffer_error_bit_clear():
    records = RecordErrors()
    records.start(7, PAGE0)
    records.report([Error(PAGE0, 0, 0)])
    records.decide()
    assert records.record(7, FRAMING_SHORT) == 0x0000_0000_0000_0003
    assert records.record(7, FRAMING_LONG) == 0x0000_0000_0001_0003
    assert records.record(7, 0x0200) == 0x2200


def test_core_reset_loses_the_error_bits_of_lost_records():
    records = RecordErrors()
    records.start(1, PAGE0)
    records.report([Error(TABLE, 0, 0)])
    records.core_reset()
    records.start(1, PAGE0)
    records.decide()
    assert records.record(1, 0x0100) == 0x0100
