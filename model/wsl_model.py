# ----------------------------------------------------------------------------
# wsl_model.py: reference model of the window slicer
# ----------------------------------------------------------------------------

from collections import deque
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

COLUMN_BITS      = 8
COLUMNS          = 480
ROUND_BITS       = COLUMN_BITS * COLUMNS
BEAT_BITS        = 256
BEATS            = ROUND_BITS // BEAT_BITS
BANDS            = 8
BAND_COLUMNS     = 60
HALO_COLUMNS     = 2
BAND_ROW_COLUMNS = 64
BANKS            = 4
BANK_COLUMNS     = 16
WORD_BITS        = BANK_COLUMNS * COLUMN_BITS
TILES            = 4
TILE_COLUMNS     = 19
ROW_BITS         = TILE_COLUMNS * COLUMN_BITS
MAX_OFFSET       = BAND_ROW_COLUMNS - TILE_COLUMNS
MAX_WINDOW       = 32
MAX_CREDIT       = 32
PORTS            = 8
SLOTS            = 256
BAND_TAG_BITS    = 10
PORT_TAG_BITS    = 13


def ones(width):
    return (1 << width) - 1


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------

def unicast_masks():
    return tuple(tuple(1 << band for _ in range(TILES)) for band in range(BANDS))


@dataclass(frozen=True)
class Config:
    window_rounds: int = 32
    commit_rounds: int = 16
    offsets: tuple = (0, 15, 30, 45)
    masks: tuple = field(default_factory=unicast_masks)
    port_enable: int = 0xFF
    credit_depth: int = 8

    def problems(self):
        found = []
        if not 1 <= self.window_rounds <= MAX_WINDOW:
            found.append("window rounds outside 1..32")
        if not 1 <= self.commit_rounds <= self.window_rounds:
            found.append("commit rounds outside 1..window rounds")
        if len(self.offsets) != TILES or any(not 0 <= offset <= MAX_OFFSET for offset in self.offsets):
            found.append("tile offset outside 0..45")
        if not 1 <= self.credit_depth <= MAX_CREDIT:
            found.append("credit depth outside 1..32")
        if len(self.masks) != BANDS or any(len(tiles) != TILES for tiles in self.masks):
            found.append("mask table is not 8 bands by 4 tiles")
        elif self.named_ports() & ~self.port_enable & ones(PORTS):
            found.append("mask names a disabled port")
        return found

    def validate(self):
        found = self.problems()
        if found:
            raise ValueError("; ".join(found))
        return self

    def named_ports(self):
        union = 0
        for tiles in self.masks:
            for mask in tiles:
                union |= mask
        return union & ones(PORTS)

    def active_ports(self):
        return [port for port in range(PORTS) if self.named_ports() >> port & 1]

    def ports_of(self, band, tile):
        mask = self.masks[band][tile]
        return [port for port in range(PORTS) if mask >> port & 1]

    def bands_at(self, port):
        return [band for band in range(BANDS) if any(mask >> port & 1 for mask in self.masks[band])]

    def last_tile(self, band, port):
        tiles = [tile for tile in range(TILES) if self.masks[band][tile] >> port & 1]
        return max(tiles) if tiles else None


# ----------------------------------------------------------------------------
# Round and beats
# ----------------------------------------------------------------------------

def round_from_beats(beats):
    if len(beats) != BEATS:
        raise ValueError("a round is 15 beats")
    value = 0
    for index, beat in enumerate(beats):
        value |= (beat & ones(BEAT_BITS)) << (BEAT_BITS * index)
    return value


def beats_from_round(round_value):
    return [(round_value >> (BEAT_BITS * index)) & ones(BEAT_BITS) for index in range(BEATS)]


def column(round_value, index):
    if 0 <= index < COLUMNS:
        return (round_value >> (COLUMN_BITS * index)) & ones(COLUMN_BITS)
    return 0


def round_from_columns(values):
    value = 0
    for index, byte in enumerate(values):
        value |= (byte & ones(COLUMN_BITS)) << (COLUMN_BITS * index)
    return value


# ----------------------------------------------------------------------------
# Band rows and bank words
# ----------------------------------------------------------------------------

def band_row_column(band, index):
    position = BAND_COLUMNS * band - HALO_COLUMNS + index
    if 0 <= position < COLUMNS:
        return position
    return None


def band_row(round_value, band):
    row = 0
    for index in range(BAND_ROW_COLUMNS):
        position = band_row_column(band, index)
        if position is not None:
            row |= column(round_value, position) << (COLUMN_BITS * index)
    return row


def bank_word(round_value, band, bank):
    return (band_row(round_value, band) >> (WORD_BITS * bank)) & ones(WORD_BITS)


def bank_word_beat(band, bank):
    positions = [band_row_column(band, BANK_COLUMNS * bank + index) for index in range(BANK_COLUMNS)]
    last = max(position for position in positions if position is not None)
    return last * COLUMN_BITS // BEAT_BITS


@dataclass(frozen=True)
class BankWord:
    beat: int
    band: int
    bank: int
    slot: int
    data: int


def write_bus_words(round_value, round_number):
    # Words completed by the same beat are listed by band and bank. The
    # distributor may send those in another order.
    words = []
    for band in range(BANDS):
        for bank in range(BANKS):
            words.append(BankWord(bank_word_beat(band, bank), band, bank, history_slot(round_number),
                                  bank_word(round_value, band, bank)))
    return sorted(words, key=lambda word: (word.beat, word.band, word.bank))


def tile_row(band_row_value, offset):
    if not 0 <= offset <= MAX_OFFSET:
        raise ValueError("tile offset outside 0..45")
    return (band_row_value >> (COLUMN_BITS * offset)) & ones(ROW_BITS)


# ----------------------------------------------------------------------------
# Windows
# ----------------------------------------------------------------------------

def history_slot(round_number):
    return round_number % SLOTS


def window_base_slot(config, window):
    return window * config.commit_rounds % SLOTS


def window_round_numbers(config, window):
    first = window * config.commit_rounds
    return range(first, first + config.window_rounds)


def windows_ready(config, rounds_accepted):
    if rounds_accepted < config.window_rounds:
        return 0
    return (rounds_accepted - config.window_rounds) // config.commit_rounds + 1


# ----------------------------------------------------------------------------
# Tags
# ----------------------------------------------------------------------------

def band_tag(config, tile, round_in_window):
    commit = round_in_window < config.commit_rounds
    first = round_in_window == 0
    last = round_in_window == config.window_rounds - 1
    return tile << 8 | round_in_window << 3 | commit << 2 | first << 1 | last


def port_tag(config, band, tile, round_in_window):
    return band << BAND_TAG_BITS | band_tag(config, tile, round_in_window)


def decode_tag(tag):
    return {
        "band": tag >> 10 & 7,
        "tile": tag >> 8 & 3,
        "round": tag >> 3 & 31,
        "commit": tag >> 2 & 1,
        "first": tag >> 1 & 1,
        "last": tag & 1,
    }


# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Row:
    window: int
    band: int
    tile: int
    round_in_window: int
    tag: int
    data: int


def band_rows(config, rounds, band):
    # Partition rows carry the 10-bit band tag, without the band.
    rows = []
    for window in range(windows_ready(config, len(rounds))):
        for round_in_window, round_number in enumerate(window_round_numbers(config, window)):
            row_value = band_row(rounds[round_number], band)
            for tile in range(TILES):
                rows.append(Row(window, band, tile, round_in_window,
                                band_tag(config, tile, round_in_window),
                                tile_row(row_value, config.offsets[tile])))
    return rows


def port_streams(config, rounds):
    streams = {port: {band: [] for band in config.bands_at(port)} for port in range(PORTS)}
    for band in range(BANDS):
        for row in band_rows(config, rounds, band):
            top = Row(row.window, band, row.tile, row.round_in_window,
                      port_tag(config, band, row.tile, row.round_in_window), row.data)
            for port in config.ports_of(band, row.tile):
                streams[port][band].append(top)
    return streams


def port_sequence(config, rounds, port):
    rows = [row for stream in port_streams(config, rounds)[port].values() for row in stream]
    return sorted(rows, key=lambda row: (row.window, row.band, row.round_in_window, row.tile))


def is_window_end(config, port, row):
    return (decode_tag(row.tag)["last"] == 1
            and row.tile == config.last_tile(row.band, port))


class DeliveryError(Exception):
    pass


class DeliveryChecker:
    def __init__(self, config, rounds):
        self.pending = {port: {band: deque(stream) for band, stream in bands.items()}
                        for port, bands in port_streams(config, rounds).items()}

    def open_window(self, port):
        heads = [queue[0].window for queue in self.pending[port].values() if queue]
        return min(heads) if heads else None

    def observe(self, port, tag, data):
        band = decode_tag(tag)["band"]
        queue = self.pending[port].get(band)
        if not queue:
            raise DeliveryError(f"port {port}: unexpected row of band {band}, tag {tag:04x}")
        expected = queue[0]
        if expected.tag != tag or expected.data != data:
            raise DeliveryError(f"port {port} band {band}: got tag {tag:04x}, "
                                f"expected tag {expected.tag:04x} of window {expected.window}"
                                + ("" if expected.tag != tag else ", data differs"))
        if expected.window != self.open_window(port):
            raise DeliveryError(f"port {port} band {band}: row of window {expected.window} "
                                f"passes the barrier of window {self.open_window(port)}")
        queue.popleft()
        return expected

    def remaining(self):
        return sum(len(queue) for bands in self.pending.values() for queue in bands.values())


# ----------------------------------------------------------------------------
# Slot accounting and release
# ----------------------------------------------------------------------------

class ProtocolError(Exception):
    pass


class SlotAccounting:
    def __init__(self, config):
        self.config = config
        self.active = set(config.active_ports())
        self.restart()

    def restart(self):
        self.rounds_accepted = 0
        self.released = 0
        self.acknowledged = [0] * PORTS

    @property
    def free_slots(self):
        return SLOTS - self.rounds_accepted + self.config.commit_rounds * self.released

    def round_limit(self):
        return SLOTS + self.config.commit_rounds * self.released

    def accept_round(self):
        if self.free_slots == 0:
            raise ProtocolError("round offered with no free history slot")
        self.rounds_accepted += 1
        return self.rounds_accepted - 1

    def windows_started(self):
        return windows_ready(self.config, self.rounds_accepted)

    def acknowledge(self, port):
        if port not in self.active:
            return 0

        # The block would count this acknowledge. It is a decoder fault, so the
        # model stops the test here instead.
        if self.acknowledged[port] >= self.windows_started():
            raise ProtocolError(f"port {port} acknowledges a window that has not started")
        self.acknowledged[port] += 1
        before = self.released
        self.released = min(self.acknowledged[active] for active in self.active)
        return self.released - before


# ----------------------------------------------------------------------------
# AXI registers
# ----------------------------------------------------------------------------

OKAY   = 0
SLVERR = 2

CTRL        = 0x000
STATUS      = 0x004
GEOMETRY    = 0x008
OFFSETS     = 0x00C
CREDIT      = 0x010
PORT_ENABLE = 0x014
MASK_BASE   = 0x020
ROUNDS      = 0x040
WINDOWS     = 0x044
ID          = 0x048

ID_VALUE = 0x57534C01

STATUS_IDLE            = 1 << 0
STATUS_RUNNING         = 1 << 1
STATUS_CORE_RESET_SEEN = 1 << 2
STATUS_FRAMING_ERROR   = 1 << 3

MASK_ADDRESSES = [MASK_BASE + 4 * band for band in range(BANDS)]
CONFIGURATION  = [GEOMETRY, OFFSETS, CREDIT, PORT_ENABLE] + MASK_ADDRESSES

FIELD_MASKS = {
    GEOMETRY:    0x00003F3F,
    OFFSETS:     0x3F3F3F3F,
    CREDIT:      0x0000003F,
    PORT_ENABLE: 0x000000FF,
    **{address: 0xFFFFFFFF for address in MASK_ADDRESSES},
}


def reset_values():
    values = {
        GEOMETRY:    16 << 8 | 32,
        OFFSETS:     45 << 24 | 30 << 16 | 15 << 8 | 0,
        CREDIT:      8,
        PORT_ENABLE: 0xFF,
    }
    for band in range(BANDS):
        values[MASK_BASE + 4 * band] = (1 << band) * 0x01010101
    return values


def strobe_merge(old, data, strobe):
    merged = old
    for byte in range(4):
        if strobe >> byte & 1:
            merged = merged & ~(0xFF << 8 * byte) | data & 0xFF << 8 * byte
    return merged & 0xFFFFFFFF


def mask_bytes(value):
    return [value >> 8 * tile & 0xFF for tile in range(TILES)]


class AxiRegisters:
    # A read and a write in one cycle are modelled as read() then write(), so the
    # read returns the old value.

    def __init__(self):
        self.axi_reset()
        self.core_reset()

    # resets
    # Both status flags clear at the AXI reset. A core reset at the same time
    # sets core_reset_seen again, and rst_n leaves framing_error as it is.
    def axi_reset(self):
        self.values = reset_values()
        self.core_reset_seen = False
        self.framing_error = False

    def core_reset(self):
        self.enable = False
        self.idle = True
        self.running = False
        self.core_in_reset = False
        self.core_reset_seen = True
        self.rounds = 0
        self.windows = 0

    # core side
    def set_core_state(self, idle=None, running=None, in_reset=None):
        if idle is not None:
            self.idle = idle
        if running is not None:
            self.running = running
        if in_reset is not None:
            self.core_in_reset = in_reset

    def status(self):
        return ((STATUS_IDLE if self.idle else 0)
                | (STATUS_RUNNING if self.running else 0)
                | (STATUS_CORE_RESET_SEEN if self.core_reset_seen else 0)
                | (STATUS_FRAMING_ERROR if self.framing_error else 0))

    def named_ports(self):
        union = 0
        for band in range(BANDS):
            for mask in mask_bytes(self.values[MASK_BASE + 4 * band]):
                union |= mask
        return union

    # reads
    def read(self, address):
        address &= 0xFFC
        if address == CTRL:
            return int(self.enable), OKAY
        if address == STATUS:
            return self.status(), OKAY
        if address in self.values:
            return self.values[address], OKAY
        if address == ROUNDS:
            return self.rounds & 0xFFFFFFFF, OKAY
        if address == WINDOWS:
            return self.windows & 0xFFFFFFFF, OKAY
        if address == ID:
            return ID_VALUE, OKAY
        return 0, OKAY

    # writes
    def write(self, address, data, strobe=0xF):
        address &= 0xFFC
        if address == CTRL:
            return self.write_control(strobe_merge(int(self.enable), data, strobe))
        if address == STATUS:
            clear = strobe_merge(0, data, strobe)
            if clear & STATUS_CORE_RESET_SEEN:
                self.core_reset_seen = False
            if clear & STATUS_FRAMING_ERROR:
                self.framing_error = False
            return OKAY
        if address not in CONFIGURATION:
            return OKAY
        value = strobe_merge(self.values[address], data, strobe) & FIELD_MASKS[address]
        if self.enable or not self.idle or self.rejects(address, value):
            return SLVERR
        self.values[address] = value
        return OKAY

    def write_control(self, value):
        wanted = bool(value & 1)
        if wanted and not self.enable and (not self.idle or self.core_in_reset):
            return SLVERR
        self.enable = wanted
        return OKAY

    def rejects(self, address, value):
        if address == GEOMETRY:
            window = value & 0x3F
            commit = value >> 8 & 0x3F
            return not 1 <= window <= MAX_WINDOW or not 1 <= commit <= window
        if address == OFFSETS:
            return any((value >> 8 * tile & 0x3F) > MAX_OFFSET for tile in range(TILES))
        if address == CREDIT:
            return not 1 <= value <= MAX_CREDIT
        if address == PORT_ENABLE:
            return bool(self.named_ports() & ~value & 0xFF)
        return any(mask & ~self.values[PORT_ENABLE] & 0xFF for mask in mask_bytes(value))

    # operating copy
    def operating_config(self):
        geometry = self.values[GEOMETRY]
        offsets = self.values[OFFSETS]
        return Config(
            window_rounds=geometry & 0x3F,
            commit_rounds=geometry >> 8 & 0x3F,
            offsets=tuple(offsets >> 8 * tile & 0x3F for tile in range(TILES)),
            masks=tuple(tuple(mask_bytes(self.values[MASK_BASE + 4 * band])) for band in range(BANDS)),
            port_enable=self.values[PORT_ENABLE],
            credit_depth=self.values[CREDIT],
        )
