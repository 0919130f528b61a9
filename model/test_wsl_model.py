# ----------------------------------------------------------------------------
# test_wsl_model.py: tests of the reference model
# ----------------------------------------------------------------------------

import os
import random

import pytest

import wsl_model as model
from wsl_model import Config


def random_round(seed):
    generator = random.Random(seed)
    return model.round_from_columns([generator.randrange(1, 256) for _ in range(model.COLUMNS)])


def random_rounds(count, seed=7):
    return [random_round(seed * 1000 + index) for index in range(count)]


def columns_of(value, count):
    return [value >> 8 * index & 0xFF for index in range(count)]


def with_mask(masks, band, tile, mask):
    table = [list(tiles) for tiles in masks]
    table[band][tile] = mask
    return tuple(tuple(tiles) for tiles in table)


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def test_beat_layout():
    value = random_round(1)
    beats = model.beats_from_round(value)
    assert len(beats) == 15
    assert model.round_from_beats(beats) == value
    for index in (0, 31, 32, 255, 479):
        beat = beats[index // 32]
        assert beat >> 8 * (index % 32) & 0xFF == model.column(value, index)


def test_owned_and_halo_columns():
    value = random_round(2)
    for band in range(8):
        row = columns_of(model.band_row(value, band), 64)
        assert row[2:62] == [model.column(value, 60 * band + index) for index in range(60)]
        if band > 0:
            assert row[0:2] == [model.column(value, 60 * band - 2), model.column(value, 60 * band - 1)]
            west = columns_of(model.band_row(value, band - 1), 64)
            assert row[0:2] == west[60:62]
        if band < 7:
            east = columns_of(model.band_row(value, band + 1), 64)
            assert row[62:64] == east[2:4]


def test_band0_west_zeros():
    value = model.ones(model.ROUND_BITS)
    row = columns_of(model.band_row(value, 0), 64)
    assert row[0:2] == [0, 0]
    assert all(byte == 0xFF for byte in row[2:64])
    assert model.band_row_column(0, 1) is None
    assert model.band_row_column(0, 2) == 0


def test_band7_east_zeros():
    value = model.ones(model.ROUND_BITS)
    row = columns_of(model.band_row(value, 7), 64)
    assert row[62:64] == [0, 0]
    assert all(byte == 0xFF for byte in row[0:62])
    assert model.band_row_column(7, 61) == 479
    assert model.band_row_column(7, 62) is None


def test_bank_word_bit_layout():
    value = random_round(3)
    for band in (0, 3, 7):
        row = model.band_row(value, band)
        for bank in range(4):
            word = model.bank_word(value, band, bank)
            assert word < 1 << 128
            for column in range(16):
                for bit in range(8):
                    expected = row >> 8 * (16 * bank + column) + bit & 1
                    assert word >> 8 * column + bit & 1 == expected
    assert model.bank_word(value, 0, 0) & 0xFFFF == 0


def test_tile_cut_at_offset_0_and_45():
    value = random_round(4)
    for band in range(8):
        row = model.band_row(value, band)
        first = columns_of(model.tile_row(row, 0), 19)
        last = columns_of(model.tile_row(row, 45), 19)
        assert first == columns_of(row, 19)
        assert last == columns_of(row, 64)[45:64]
        assert model.tile_row(row, 45) < 1 << 152
    band0 = columns_of(model.tile_row(model.band_row(value, 0), 0), 19)
    assert band0[0:2] == [0, 0] and band0[2] == model.column(value, 0)
    band7 = columns_of(model.tile_row(model.band_row(value, 7), 45), 19)
    assert band7[17:19] == [0, 0] and band7[16] == model.column(value, 479)
    with pytest.raises(ValueError):
        model.tile_row(0, 46)


def test_write_bus_words():
    value = random_round(5)
    words = model.write_bus_words(value, 300)
    assert sorted((word.band, word.bank) for word in words) == [(band, bank) for band in range(8) for bank in range(4)]
    assert all(word.slot == 44 for word in words)
    assert [word.beat for word in words] == sorted(word.beat for word in words)
    assert (words[0].band, words[0].bank, words[0].beat) == (0, 0, 0)
    assert (words[-1].band, words[-1].bank, words[-1].beat) == (7, 3, 14)

    # complete at its beat, never more than two beats
    for word in words:
        positions = [model.band_row_column(word.band, 16 * word.bank + index) for index in range(16)]
        beats = {position // 32 for position in positions if position is not None}
        assert max(beats) == word.beat
        assert len(beats) <= 2
        assert word.data == model.bank_word(value, word.band, word.bank)


# ----------------------------------------------------------------------------
# Windows and tags
# ----------------------------------------------------------------------------

def test_tag_layout():
    config = Config(window_rounds=8, commit_rounds=3)
    assert model.port_tag(config, 5, 2, 7) == 5 << 10 | 2 << 8 | 7 << 3 | 0 << 2 | 0 << 1 | 1
    assert model.port_tag(config, 7, 3, 0) == 0b111_11_00000_1_1_0
    assert model.band_tag(config, 1, 2) == 1 << 8 | 2 << 3 | 1 << 2
    assert model.decode_tag(model.port_tag(config, 6, 1, 5)) == {
        "band": 6, "tile": 1, "round": 5, "commit": 0, "first": 0, "last": 0}


def test_window_commit_one_of_thirty_two():
    config = Config(window_rounds=32, commit_rounds=1).validate()
    assert model.windows_ready(config, 31) == 0
    assert model.windows_ready(config, 32) == 1
    assert model.windows_ready(config, 34) == 3
    assert model.windows_ready(config, 256) == 225
    assert list(model.window_round_numbers(config, 2)) == list(range(2, 34))
    assert model.window_base_slot(config, 300) == 44

    rows = model.band_rows(config, random_rounds(34), 3)
    assert len(rows) == 3 * 32 * 4
    tags = [model.decode_tag(row.tag) for row in rows if row.window == 1 and row.tile == 0]
    assert [tag["round"] for tag in tags] == list(range(32))
    assert [tag["commit"] for tag in tags] == [1] + [0] * 31
    assert [tag["first"] for tag in tags] == [1] + [0] * 31
    assert [tag["last"] for tag in tags] == [0] * 31 + [1]


def test_window_equals_commit():
    config = Config(window_rounds=8, commit_rounds=8).validate()
    rounds = random_rounds(17)
    assert model.windows_ready(config, 17) == 2
    assert list(model.window_round_numbers(config, 1)) == list(range(8, 16))
    rows = model.band_rows(config, rounds, 0)
    assert all(model.decode_tag(row.tag)["commit"] == 1 for row in rows)
    row = next(row for row in rows if row.window == 1 and row.round_in_window == 0 and row.tile == 2)
    assert row.data == model.tile_row(model.band_row(rounds[8], 0), 30)


def test_window_of_one_round():
    config = Config(window_rounds=1, commit_rounds=1).validate()
    rounds = random_rounds(5)
    assert model.windows_ready(config, 5) == 5
    rows = model.band_rows(config, rounds, 6)
    assert len(rows) == 20
    for row in rows:
        assert model.decode_tag(row.tag) == {"band": 0, "tile": row.tile, "round": 0,
                                             "commit": 1, "first": 1, "last": 1}
        assert row.data == model.tile_row(model.band_row(rounds[row.window], 6), config.offsets[row.tile])


def test_row_data_from_columns():
    config = Config(window_rounds=4, commit_rounds=2, offsets=(0, 13, 31, 45))
    rounds = random_rounds(6)
    for band in (0, 4, 7):
        for row in model.band_rows(config, rounds, band):
            source = rounds[row.window * 2 + row.round_in_window]
            first = 60 * band - 2 + config.offsets[row.tile]
            expected = [model.column(source, first + index) if 0 <= first + index < 480 else 0
                        for index in range(19)]
            assert columns_of(row.data, 19) == expected


def test_config_rules():
    assert Config().problems() == []
    assert Config(window_rounds=0).problems()
    assert Config(window_rounds=33, commit_rounds=1).problems()
    assert Config(window_rounds=4, commit_rounds=5).problems()
    assert Config(offsets=(0, 15, 30, 46)).problems()
    assert Config(credit_depth=33).problems()
    assert Config(port_enable=0x7F).problems()


# ----------------------------------------------------------------------------
# Multicast
# ----------------------------------------------------------------------------

def test_multicast_expansion():
    masks = with_mask(model.unicast_masks(), 2, 3, 0b0000_1100)
    masks = with_mask(masks, 5, 0, 0xFF)
    config = Config(window_rounds=4, commit_rounds=2, masks=masks).validate()
    rounds = random_rounds(8)
    streams = model.port_streams(config, rounds)

    # band 2 tile 3 at ports 2 and 3
    assert config.bands_at(3) == [2, 3, 5]
    assert [row.tile for row in streams[3][2]] == [3] * 12
    assert [row for row in streams[2][2] if row.tile == 3] == streams[3][2]
    assert len(streams[2][2]) == 48

    # band 5 tile 0 everywhere
    for port in range(8):
        assert [row.tile for row in streams[port][5]] == ([0] * 12 if port != 5 else [0, 1, 2, 3] * 12)
    assert all(row.band == 5 and row.tag >> 10 == 5 for row in streams[0][5])

    total = sum(len(rows) for bands in streams.values() for rows in bands.values())
    assert total == 3 * 4 * sum(bin(mask).count("1") for tiles in masks for mask in tiles)


def test_unmapped_tile_is_dropped():
    masks = with_mask(model.unicast_masks(), 1, 2, 0)
    config = Config(window_rounds=2, commit_rounds=1, masks=masks).validate()
    streams = model.port_streams(config, random_rounds(3))
    assert [row.tile for row in streams[1][1]] == [0, 1, 3] * 4


def test_order_within_port_and_band():
    config = Config(window_rounds=4, commit_rounds=2)
    for rows in model.port_streams(config, random_rounds(8))[6].values():
        keys = [(row.window, row.round_in_window, row.tile) for row in rows]
        assert keys == sorted(keys)


# ----------------------------------------------------------------------------
# Window barrier
# ----------------------------------------------------------------------------

def shared_port_config():
    masks = with_mask(model.unicast_masks(), 2, 3, 0b0000_1100)
    return Config(window_rounds=4, commit_rounds=2, masks=masks).validate()


def round_robin(streams):
    queues = [list(rows) for rows in streams.values()]
    order = []
    while any(queues):
        window = min(queue[0].window for queue in queues if queue)
        for queue in queues:
            if queue and queue[0].window == window:
                order.append(queue.pop(0))
    return order


def test_last_row_of_band_at_port():
    config = shared_port_config()
    assert config.last_tile(2, 3) == 3
    assert config.last_tile(3, 3) == 3
    masks = with_mask(model.unicast_masks(), 4, 3, 1 << 5)
    config = Config(masks=masks).validate()
    assert config.last_tile(4, 4) == 2
    assert config.last_tile(4, 5) == 3
    row = model.Row(0, 4, 2, 31, model.port_tag(config, 4, 2, 31), 0)
    assert model.is_window_end(config, 4, row)
    assert not model.is_window_end(config, 5, row)


def test_barrier_accepts_legal_orders():
    config = shared_port_config()
    rounds = random_rounds(8)
    streams = model.port_streams(config, rounds)
    for port in range(8):
        for order in (model.port_sequence(config, rounds, port), round_robin(streams[port])):
            checker = model.DeliveryChecker(config, rounds)
            for row in order:
                checker.observe(port, row.tag, row.data)
            assert all(not queue for queue in checker.pending[port].values())
    assert len(model.port_sequence(config, rounds, 3)) == 3 * (16 + 4)


def test_barrier_rejects_next_window_early():
    config = shared_port_config()
    rounds = random_rounds(8)
    streams = model.port_streams(config, rounds)
    checker = model.DeliveryChecker(config, rounds)
    for row in streams[3][3][:16]:
        checker.observe(3, row.tag, row.data)
    early = streams[3][3][16]
    assert early.window == 1
    with pytest.raises(model.DeliveryError, match="barrier"):
        checker.observe(3, early.tag, early.data)

    # after band 2 closes window 0 the row may pass
    for row in streams[3][2][:4]:
        checker.observe(3, row.tag, row.data)
    checker.observe(3, early.tag, early.data)


def test_checker_rejects_order_and_data():
    config = shared_port_config()
    rounds = random_rounds(8)
    stream = model.port_streams(config, rounds)[0][0]
    checker = model.DeliveryChecker(config, rounds)
    with pytest.raises(model.DeliveryError):
        checker.observe(0, stream[1].tag, stream[1].data)
    with pytest.raises(model.DeliveryError, match="data"):
        checker.observe(0, stream[0].tag, stream[0].data ^ 1)
    with pytest.raises(model.DeliveryError, match="unexpected"):
        checker.observe(0, stream[0].tag | 1 << 10, stream[0].data)


# ----------------------------------------------------------------------------
# Release accounting
# ----------------------------------------------------------------------------

def test_release_with_acknowledges_out_of_order():
    config = shared_port_config()
    slots = model.SlotAccounting(config)
    for _ in range(8):
        slots.accept_round()
    assert slots.windows_started() == 3
    assert slots.free_slots == 248

    # port 3 runs ahead, port 0 lags
    for _ in range(3):
        assert slots.acknowledge(3) == 0
    for port in (7, 6, 5, 4, 2, 1):
        assert slots.acknowledge(port) == 0
    assert slots.released == 0
    assert slots.acknowledge(0) == 1
    assert slots.free_slots == 250

    for port in (1, 2, 4, 5, 6, 7):
        slots.acknowledge(port)
    assert slots.released == 1
    assert slots.acknowledge(0) == 1
    assert slots.released == 2

    for port in (0, 1, 2, 4, 5, 6, 7):
        slots.acknowledge(port)
    assert slots.released == 3
    assert slots.free_slots == 254
    assert slots.round_limit() == 262


def test_inactive_port_is_ignored():
    masks = tuple(tuple(1 << (band % 4) for _ in range(4)) for band in range(8))
    config = Config(window_rounds=2, commit_rounds=2, masks=masks).validate()
    slots = model.SlotAccounting(config)
    assert sorted(slots.active) == [0, 1, 2, 3]
    slots.accept_round()
    slots.accept_round()
    assert slots.acknowledge(7) == 0
    assert slots.acknowledged[7] == 0
    for port in (0, 1, 2):
        assert slots.acknowledge(port) == 0
    assert slots.acknowledge(3) == 1


def test_history_capacity():
    config = Config(window_rounds=32, commit_rounds=16)
    slots = model.SlotAccounting(config)
    for _ in range(256):
        slots.accept_round()
    assert slots.free_slots == 0
    assert slots.windows_started() == 15
    with pytest.raises(model.ProtocolError):
        slots.accept_round()
    for port in range(8):
        slots.acknowledge(port)
    assert slots.free_slots == 16
    assert slots.round_limit() == 272
    assert slots.accept_round() == 256


def test_acknowledge_before_window_start():
    slots = model.SlotAccounting(Config(window_rounds=4, commit_rounds=2))
    for _ in range(3):
        slots.accept_round()
    with pytest.raises(model.ProtocolError):
        slots.acknowledge(0)
    slots.accept_round()
    slots.acknowledge(0)
    with pytest.raises(model.ProtocolError):
        slots.acknowledge(0)
    slots.restart()
    assert (slots.rounds_accepted, slots.released, slots.free_slots) == (0, 0, 256)


# ----------------------------------------------------------------------------
# AXI registers
# ----------------------------------------------------------------------------

def test_register_reset_values():
    registers = model.AxiRegisters()
    expected = {
        0x000: 0, 0x004: 0b0101, 0x008: 0x1020, 0x00C: 0x2D1E0F00, 0x010: 8, 0x014: 0xFF,
        0x020: 0x01010101, 0x024: 0x02020202, 0x03C: 0x80808080,
        0x040: 0, 0x044: 0, 0x048: 0x57534C01,
    }
    for address, value in expected.items():
        assert registers.read(address) == (value, model.OKAY)
    for address in (0x018, 0x01C, 0x04C, 0xFFC):
        assert registers.read(address) == (0, model.OKAY)
    assert registers.operating_config() == Config()


def test_ignored_writes():
    registers = model.AxiRegisters()
    for address in (0x040, 0x044, 0x048, 0x018, 0x800):
        assert registers.write(address, 0xFFFFFFFF) == model.OKAY
    assert registers.read(0x048) == (0x57534C01, model.OKAY)
    assert registers.read(0x018) == (0, model.OKAY)


@pytest.mark.parametrize("address, value", [
    (0x008, 16 << 8 | 0),
    (0x008, 16 << 8 | 33),
    (0x008, 0 << 8 | 8),
    (0x008, 9 << 8 | 8),
    (0x00C, 46),
    (0x00C, 46 << 8),
    (0x00C, 46 << 16),
    (0x00C, 63 << 24),
    (0x010, 0),
    (0x010, 33),
])
def test_range_errors(address, value):
    registers = model.AxiRegisters()
    before = registers.read(address)
    assert registers.write(address, value) == model.SLVERR
    assert registers.read(address) == before


@pytest.mark.parametrize("address, value", [
    (0x008, 32 << 8 | 32),
    (0x008, 1 << 8 | 1),
    (0x00C, 45 << 24 | 45 << 16 | 45 << 8 | 45),
    (0x010, 1),
    (0x010, 32),
])
def test_range_limits_accepted(address, value):
    registers = model.AxiRegisters()
    assert registers.write(address, value) == model.OKAY
    assert registers.read(address) == (value, model.OKAY)


def test_mask_and_port_enable_rules():
    registers = model.AxiRegisters()
    assert registers.write(0x014, 0x7F) == model.SLVERR
    assert registers.write(0x03C, 0x40404040) == model.OKAY
    assert registers.write(0x014, 0x7F) == model.OKAY
    assert registers.write(0x020, 0x81010101) == model.SLVERR
    assert registers.read(0x020) == (0x01010101, model.OKAY)
    assert registers.write(0x020, 0x41010101) == model.OKAY


def test_configuration_locked_while_enabled_or_draining():
    registers = model.AxiRegisters()
    assert registers.write(0x000, 1) == model.OKAY
    registers.set_core_state(idle=False, running=True)
    for address in model.CONFIGURATION:
        before = registers.read(address)
        assert registers.write(address, before[0]) == model.SLVERR
        assert registers.read(address) == before

    # drain: enable low, idle still low
    assert registers.write(0x000, 0) == model.OKAY
    assert registers.write(0x010, 4) == model.SLVERR
    assert registers.write(0x000, 1) == model.SLVERR
    assert registers.read(0x000) == (0, model.OKAY)
    registers.set_core_state(idle=True, running=False)
    assert registers.write(0x010, 4) == model.OKAY


def test_enable_refused_in_core_reset():
    registers = model.AxiRegisters()
    registers.set_core_state(in_reset=True)
    assert registers.write(0x000, 1) == model.SLVERR
    registers.set_core_state(in_reset=False)
    assert registers.write(0x000, 1) == model.OKAY
    assert registers.read(0x004)[0] & 0b11 == 0b01


def test_byte_strobes():
    registers = model.AxiRegisters()
    assert registers.write(0x008, 0xFFFF0008, strobe=0b0001) == model.SLVERR
    assert registers.write(0x008, 0xFFFF0818, strobe=0b0001) == model.OKAY
    assert registers.read(0x008) == (16 << 8 | 24, model.OKAY)
    assert registers.write(0x00C, 0x2E000000, strobe=0b0111) == model.OKAY
    assert registers.read(0x00C) == (0x2D000000, model.OKAY)
    assert registers.write(0x00C, 0x2E000000, strobe=0b1000) == model.SLVERR


def test_status_and_resets():
    registers = model.AxiRegisters()
    registers.framing_error = True
    assert registers.read(0x004) == (0b1101, model.OKAY)
    assert registers.write(0x004, 0b0011) == model.OKAY
    assert registers.read(0x004) == (0b1101, model.OKAY)
    assert registers.write(0x004, 0b1100) == model.OKAY
    assert registers.read(0x004) == (0b0001, model.OKAY)

    # AXI reset keeps enable, core reset clears it
    registers.write(0x010, 5)
    registers.write(0x000, 1)
    registers.axi_reset()
    assert registers.read(0x000) == (1, model.OKAY)
    assert registers.read(0x010) == (8, model.OKAY)
    registers.core_reset()
    assert registers.read(0x000) == (0, model.OKAY)
    assert registers.read(0x004) == (0b0101, model.OKAY)


def test_framing_error_kept_through_core_reset():
    registers = model.AxiRegisters()
    registers.framing_error = True
    registers.core_reset()
    assert registers.read(0x004) == (0b1101, model.OKAY)

    # AXI reset alone clears both flags
    registers.axi_reset()
    assert registers.read(0x004) == (0b0001, model.OKAY)


def test_operating_copy():
    registers = model.AxiRegisters()
    registers.write(0x008, 2 << 8 | 4)
    registers.write(0x028, 0x0C040404)
    config = registers.operating_config().validate()
    assert (config.window_rounds, config.commit_rounds) == (4, 2)
    assert config.ports_of(2, 3) == [2, 3]
    assert config.ports_of(2, 0) == [2]


# ----------------------------------------------------------------------------
# Golden files
# ----------------------------------------------------------------------------

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")


def hex_words(name):
    with open(os.path.join(CASES, name)) as handle:
        return [int(line, 16) for line in handle.read().splitlines() if line and not line.startswith("//")]


def test_golden_files_decode():
    beats = hex_words("golden_rounds.hex")
    words = hex_words("golden_rows.hex")
    assert len(beats) == 8 * 15
    assert words[-1] == (1 << 180) - 1
    offsets = (0, 15, 30, 45)
    seen = {}
    for word in words[:-1]:
        window = word >> 172
        port = word >> 168 & 0xF
        tag = word >> 152 & 0x1FFF
        assert word >> 165 & 7 == 0
        fields = model.decode_tag(tag)
        band, tile, round_in_window = fields["band"], fields["tile"], fields["round"]
        assert port == band or (port, band, tile) == (3, 2, 3)
        assert fields["commit"] == (round_in_window < 2)
        assert fields["last"] == (round_in_window == 3)

        # data straight from the beats
        source = 2 * window + round_in_window
        data = 0
        for index in range(19):
            position = 60 * band - 2 + offsets[tile] + index
            if 0 <= position < 480:
                beat = beats[15 * source + position // 32]
                data |= (beat >> 8 * (position % 32) & 0xFF) << 8 * index
        assert word & model.ones(152) == data
        seen.setdefault((port, band), []).append((window, round_in_window, tile))
    assert len(words) - 1 == 396
    for key, order in seen.items():
        assert order == sorted(order) and len(order) == (12 if key == (3, 2) else 48)
