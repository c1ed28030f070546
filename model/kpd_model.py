# Bit-exact reference model of the kpd block

from collections import Counter, deque
from dataclasses import dataclass

import numpy as np

TILE = 64
STEP = 48
BEATS_PER_TILE = 2048
BAND_CAPACITY = 512

# register offsets of the configuration, in the order of a commit
FRAME_SIZE = 0x010
OCTAVES = 0x014
CONTRAST = 0x018
EDGE_LIMIT = 0x01C
KERNEL_BASE = 0x040
CONFIG_OFFSETS = [FRAME_SIZE, OCTAVES, CONTRAST, EDGE_LIMIT] + [
    KERNEL_BASE + 0x14 * k + 4 * i for k in range(5) for i in range(5)
]


@dataclass(frozen=True)
class Config:
    width: int
    height: int
    octaves: int
    contrast: int
    edge_limit: int
    kernels: tuple

    def registers(self):
        values = [
            (self.width & 0xFFF) | (self.height & 0xFFF) << 16,
            self.octaves & 0x7,
            self.contrast & 0x7FF,
            self.edge_limit & 0xFFF,
        ]
        for kernel in self.kernels:
            values += [c & 0x7FF for c in kernel]
        return values

    @classmethod
    def from_registers(cls, values):
        if len(values) != len(CONFIG_OFFSETS):
            raise ValueError(f"expected {len(CONFIG_OFFSETS)} register values, got {len(values)}")
        kernels = tuple(tuple(v & 0x7FF for v in values[4 + 5 * k:9 + 5 * k]) for k in range(5))
        return cls(
            width=values[0] & 0xFFF,
            height=values[0] >> 16 & 0xFFF,
            octaves=values[1] & 0x7,
            contrast=values[2] & 0x7FF,
            edge_limit=values[3] & 0xFFF,
            kernels=kernels,
        )

    def octave_count(self):
        return max(1, self.octaves & 0x7)

    def frame_size(self, octave):
        return self.width >> octave, self.height >> octave


RESET_CONFIG = Config(
    width=2048,
    height=1536,
    octaves=6,
    contrast=8,
    edge_limit=194,
    kernels=(
        (408, 248, 55, 5, 0),
        (324, 237, 92, 19, 2),
        (256, 212, 117, 44, 11),
        (210, 184, 127, 68, 28),
        (172, 162, 128, 86, 50),
    ),
)


# tile geometry

def tiles_along(size):
    count = 1
    while STEP * (count - 1) + TILE < size:
        count += 1
    return count


def tile_grid(width, height):
    return tiles_along(width), tiles_along(height)


def image_tiles(width, height, octaves):
    return [tile_grid(width >> o, height >> o) for o in range(max(1, octaves))]


# pixel beats

def tile_beats(tile, first_of_frame):
    tile = np.asarray(tile, dtype=np.int64)
    if tile.shape != (TILE, TILE):
        raise ValueError(f"tile shape {tile.shape}")
    even = tile[:, 0::2].reshape(-1)
    odd = tile[:, 1::2].reshape(-1)
    beats = (even & 0xFF) | (odd & 0xFF) << 8
    beats[-1] |= 1 << 16
    if first_of_frame:
        beats[0] |= 1 << 17
    return [int(b) for b in beats]


def beats_tile(beats):
    data = np.asarray(beats, dtype=np.int64)
    if data.shape != (BEATS_PER_TILE,):
        raise ValueError(f"{data.shape[0]} beats, expected {BEATS_PER_TILE}")
    tile = np.empty((TILE, TILE), dtype=np.int64)
    tile[:, 0::2] = (data & 0xFF).reshape(TILE, TILE // 2)
    tile[:, 1::2] = (data >> 8 & 0xFF).reshape(TILE, TILE // 2)
    return tile


# filters

def symmetric_taps(kernel):
    c0, c1, c2, c3, c4 = kernel
    return [c4, c3, c2, c1, c0, c1, c2, c3, c4]


def gaussians(tile, kernels):
    """Five Gaussians of one tile, indexed [k, y - 4, x - 4] for local x and y from 4 to 59."""
    pixels = np.asarray(tile, dtype=np.int64)
    result = np.empty((5, 56, 56), dtype=np.int64)
    for k, kernel in enumerate(kernels):
        taps = symmetric_taps(kernel)

        vertical_sum = np.zeros((56, TILE), dtype=np.int64)
        for j, c in enumerate(taps):
            vertical_sum += c * pixels[j:j + 56, :]
        vertical = np.minimum(4095, (vertical_sum + 32) >> 6)

        horizontal_sum = np.zeros((56, 56), dtype=np.int64)
        for j, c in enumerate(taps):
            horizontal_sum += c * vertical[:, j:j + 56]
        result[k] = np.minimum(4095, (horizontal_sum + 512) >> 10)
    return result


def dog_layers(gauss):
    """Four DoG layers, indexed [i, y - 4, x - 4]."""
    return np.clip(gauss[1:] - gauss[:-1], -2048, 2047)


# detector

@dataclass(frozen=True)
class Candidate:
    x: int
    y: int
    layer: int
    polarity: int
    value: int


def detect(dog, contrast, edge_limit):
    """Candidates of local rows and columns 5 to 58, in raster order, layer 1 before layer 2."""
    found = {}
    inner = slice(1, 55)
    for layer in (1, 2):
        centre = dog[layer, inner, inner]
        above = np.ones_like(centre, dtype=bool)
        below = np.ones_like(centre, dtype=bool)
        for dl in (-1, 0, 1):
            for dy in (-1, 0, 1):
                for dx in (-1, 0, 1):
                    if dl == 0 and dy == 0 and dx == 0:
                        continue
                    neighbour = dog[layer + dl, 1 + dy:55 + dy, 1 + dx:55 + dx]
                    above &= centre > neighbour
                    below &= centre < neighbour

        strong = np.abs(centre) > contrast

        here = dog[layer]
        a = here[1:55, 2:56] + here[1:55, 0:54] - 2 * centre
        b = here[2:56, 1:55] + here[0:54, 1:55] - 2 * centre
        c = here[2:56, 2:56] - here[0:54, 2:56] - here[2:56, 0:54] + here[0:54, 0:54]
        det16 = 16 * a * b - c * c
        round_enough = (det16 > 0) & (256 * (a + b) ** 2 < edge_limit * det16)

        passed = (above | below) & strong & round_enough
        for row, column in zip(*np.nonzero(passed)):
            ly = int(row) + 5
            lx = int(column) + 5
            found[(ly, lx, layer)] = Candidate(
                x=lx, y=ly, layer=layer, polarity=int(above[row, column]), value=int(centre[row, column])
            )
    return [found[key] for key in sorted(found)]


def tile_candidates(tile, config):
    dog = dog_layers(gaussians(tile, config.kernels))
    return detect(dog, config.contrast, config.edge_limit)


# queue entries

@dataclass(frozen=True)
class TileEntry:
    end: int
    tile_x: int
    tile_y: int
    last_in_row: int
    last_row: int
    first: int
    commit: int
    octave: int


def encode_candidate(candidate):
    if not (5 <= candidate.x <= 58 and 5 <= candidate.y <= 58):
        raise ValueError(f"candidate outside local 5..58: {candidate}")
    return (
        (candidate.x & 0x3F) << 25
        | (candidate.y & 0x3F) << 19
        | (candidate.layer - 1) << 18
        | candidate.polarity << 17
        | candidate.value & 0xFFF
    )


def encode_tile_entry(entry):
    return (
        1 << 31
        | entry.end << 30
        | (entry.tile_x & 0x7F) << 23
        | (entry.tile_y & 0x7F) << 16
        | entry.last_in_row << 15
        | entry.last_row << 14
        | entry.first << 13
        | entry.commit << 12
        | (entry.octave & 0x7) << 9
    )


def signed12(value):
    value &= 0xFFF
    return value - 0x1000 if value & 0x800 else value


def decode_entry(word):
    if word >> 31:
        return TileEntry(
            end=word >> 30 & 1,
            tile_x=word >> 23 & 0x7F,
            tile_y=word >> 16 & 0x7F,
            last_in_row=word >> 15 & 1,
            last_row=word >> 14 & 1,
            first=word >> 13 & 1,
            commit=word >> 12 & 1,
            octave=word >> 9 & 0x7,
        )
    return Candidate(
        x=word >> 25 & 0x3F,
        y=word >> 19 & 0x3F,
        layer=(word >> 18 & 1) + 1,
        polarity=word >> 17 & 1,
        value=signed12(word),
    )


def tile_queue(candidates, entry):
    start = encode_tile_entry(TileEntry(0, *_fields(entry)))
    end = encode_tile_entry(TileEntry(1, *_fields(entry)))
    return [start] + [encode_candidate(c) for c in candidates] + [end]


def _fields(entry):
    return (entry.tile_x, entry.tile_y, entry.last_in_row, entry.last_row, entry.first, entry.commit, entry.octave)


# band entries

def encode_band(parity, frame_x, band_row, layer, polarity, value):
    return (
        (parity & 1) << 29
        | (frame_x & 0xFFF) << 17
        | (band_row & 0x7) << 14
        | (layer - 1) << 13
        | polarity << 12
        | value & 0xFFF
    )


def decode_band(word):
    return {
        "parity": word >> 29 & 1,
        "x": word >> 17 & 0xFFF,
        "band_row": word >> 14 & 0x7,
        "layer": (word >> 13 & 1) + 1,
        "polarity": word >> 12 & 1,
        "value": signed12(word),
    }


# records

@dataclass(frozen=True)
class Record:
    end_of_frame: int
    octave: int
    y: int = 0
    x: int = 0
    layer: int = 0
    polarity: int = 0
    value: int = 0

    def data(self):
        return (
            self.end_of_frame << 63
            | (self.octave & 0x7) << 60
            | (self.y & 0xFFF) << 48
            | (self.x & 0xFFF) << 36
            | (self.layer & 0x3) << 34
            | self.polarity << 33
            | self.value & 0xFFF
        )

    def last(self):
        return self.end_of_frame

    def word(self):
        return self.last() << 64 | self.data()

    @classmethod
    def from_word(cls, word):
        data = word & (1 << 64) - 1
        record = cls(
            end_of_frame=data >> 63 & 1,
            octave=data >> 60 & 0x7,
            y=data >> 48 & 0xFFF,
            x=data >> 36 & 0xFFF,
            layer=data >> 34 & 0x3,
            polarity=data >> 33 & 1,
            value=signed12(data),
        )
        if word >> 64 != record.end_of_frame:
            raise ValueError(f"kp_tlast disagrees with the record type in {word:017x}")
        return record


# merger

class Merger:
    def __init__(self, band_capacity=BAND_CAPACITY):
        self.band_capacity = band_capacity
        self.band = deque()
        self.width = RESET_CONFIG.width
        self.height = RESET_CONFIG.height
        self.tile = None
        self.band_overflow = False
        self.overflows = 0
        self.commits = 0
        self.steps = Counter()
        self.records = []

    def owned_columns(self):
        tile = self.tile
        low = STEP * tile.tile_x + (5 if tile.tile_x == 0 else 8)
        high = STEP * tile.tile_x + (58 if tile.last_in_row else 55)
        return low, high

    def band_state(self, word):
        """'belongs', 'stale' or None for the band head against the current tile."""
        tile = self.tile
        if tile.tile_y == 0:
            return None
        entry = decode_band(word)
        if entry["parity"] != (tile.tile_y - 1) & 1:
            return None
        low, high = self.owned_columns()
        if entry["x"] < low:
            return "stale"
        if entry["x"] <= high:
            return "belongs"
        return None

    def band_key(self, word):
        entry = decode_band(word)
        return (STEP * self.tile.tile_y + 5 + entry["band_row"], entry["x"], entry["layer"])

    def emit_band(self, word):
        entry = decode_band(word)
        y, x, layer = self.band_key(word)
        self.records.append(Record(0, self.tile.octave, y, x, layer, entry["polarity"], entry["value"]))

    def take(self, word, staging=None):
        """Run merge steps until the queue entry is popped."""
        entry = decode_entry(word)
        while True:
            # 1: start of tile
            if isinstance(entry, TileEntry) and not entry.end:
                self.steps[1] += 1
                self.tile = entry
                if entry.first:
                    self.band.clear()
                if entry.commit:
                    if staging is None:
                        raise ValueError("commit entry without a staging configuration")
                    self.width = staging.width
                    self.height = staging.height
                    self.commits += 1
                return

            if self.tile is None:
                raise ValueError("queue entry before the first start of tile")
            head = self.band[0] if self.band else None
            state = self.band_state(head) if head is not None else None

            # 2: stale band head
            if state == "stale":
                self.steps[2] += 1
                self.band.popleft()
                continue

            if isinstance(entry, Candidate):
                tile = self.tile
                frame_x = STEP * tile.tile_x + entry.x
                frame_y = STEP * tile.tile_y + entry.y
                low, high = self.owned_columns()
                width = self.width >> tile.octave
                height = self.height >> tile.octave

                # 3: not owned or beyond the frame edge
                if not low <= frame_x <= high or frame_x > width - 6 or frame_y > height - 6:
                    self.steps[3] += 1
                    return

                key = (frame_y, frame_x, entry.layer)

                # 4: band entry first
                if state == "belongs" and self.band_key(head) < key:
                    self.steps[4] += 1
                    self.emit_band(head)
                    self.band.popleft()
                    continue

                # 5: duplicate
                if state == "belongs" and self.band_key(head) == key:
                    self.steps[5] += 1
                    self.band.popleft()
                    self.records.append(Record(0, tile.octave, *key, entry.polarity, entry.value))
                    return

                # 6: bottom band goes to the tile below
                if entry.y >= 53 and not tile.last_row:
                    self.steps[6] += 1
                    if len(self.band) >= self.band_capacity:
                        self.band_overflow = True
                        self.overflows += 1
                    else:
                        self.band.append(
                            encode_band(tile.tile_y, frame_x, entry.y - 53, entry.layer, entry.polarity, entry.value)
                        )
                    return

                # 7: owned candidate
                self.steps[7] += 1
                self.records.append(Record(0, tile.octave, *key, entry.polarity, entry.value))
                return

            # 8: drain the band entries of this tile
            if state == "belongs":
                self.steps[8] += 1
                self.emit_band(head)
                self.band.popleft()
                continue

            # 9: end of tile
            self.steps[9] += 1
            if self.tile.last_in_row and self.tile.last_row:
                self.records.append(Record(1, self.tile.octave))
            return


# whole block

@dataclass(frozen=True)
class FrameInfo:
    index: int
    config: Config
    octave: int
    width: int
    height: int
    tiles_x: int
    tiles_y: int
    commit: bool

    @property
    def tile_count(self):
        return self.tiles_x * self.tiles_y


class Kpd:
    def __init__(self, band_capacity=BAND_CAPACITY):
        self.active = RESET_CONFIG
        self.pending = None
        self.octave = 0
        self.frames = 0
        self.merger = Merger(band_capacity)
        self.current = None
        self.cut = False
        self.queue = []

    def start_frame(self, commit=None):
        """Begin a frame. A commit waits for the first frame of octave 0."""
        if self.current is not None:
            raise RuntimeError("previous frame not finished")
        if self.cut:
            raise RuntimeError("a frame was cut short, so the next one needs a reset")
        if commit is not None:
            self.pending = Config.from_registers(commit.registers())
        taken = False
        if self.octave == 0 and self.pending is not None:
            self.active = self.pending
            self.pending = None
            taken = True
        width, height = self.active.frame_size(self.octave)
        tiles_x, tiles_y = tile_grid(width, height)
        self.current = FrameInfo(self.frames, self.active, self.octave, width, height, tiles_x, tiles_y, taken)
        return self.current

    def run_frame(self, tiles, cut=False):
        """Filter, detect and merge the tiles of the started frame, in raster order.

        A cut frame stops after the tiles given, which leaves the model mid-frame until a reset.
        """
        info = self.current
        if info is None:
            raise RuntimeError("no frame started")
        if cut and not 0 < len(tiles) < info.tile_count:
            raise ValueError(f"frame {info.index} of {info.tile_count} tiles cut after {len(tiles)}")
        if not cut and len(tiles) != info.tile_count:
            raise ValueError(f"frame {info.index} needs {info.tile_count} tiles, got {len(tiles)}")

        start = len(self.merger.records)
        self.queue = []
        for index, tile in enumerate(tiles):
            tile_y, tile_x = divmod(index, info.tiles_x)
            entry = TileEntry(
                end=0,
                tile_x=tile_x,
                tile_y=tile_y,
                last_in_row=int(tile_x == info.tiles_x - 1),
                last_row=int(tile_y == info.tiles_y - 1),
                first=int(index == 0),
                commit=int(index == 0 and info.commit),
                octave=info.octave,
            )
            words = tile_queue(tile_candidates(tile, info.config), entry)
            self.queue.append(words)
            for word in words:
                self.merger.take(word, staging=info.config)

        self.current = None
        if cut:
            self.cut = True
            return self.merger.records[start:]
        self.octave = self.octave + 1 if self.octave + 1 < info.config.octave_count() else 0
        self.frames += 1
        return self.merger.records[start:]

    def frame(self, tiles, commit=None):
        self.start_frame(commit)
        return self.run_frame(tiles)


# case files

# frame header A of a stimulus file
HEADER_COMMIT = 1 << 31
HEADER_RESET = 1 << 30
HEADER_CUT = 1 << 29
HEADER_BAND_OVF = 1 << 16
HEADER_KNOWN = HEADER_COMMIT | HEADER_RESET | HEADER_CUT | HEADER_BAND_OVF | 0xFF << 8


def read_hex(path):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            try:
                values.append(int(text, 16))
            except ValueError:
                raise ValueError(f"{path}:{number}: not a hex value: {line.rstrip()}") from None
    return values


def run_stimulus(words):
    """Run a stimulus word list through a fresh model and return its records."""
    model = Kpd()
    position = 0

    def take(count):
        nonlocal position
        if position + count > len(words):
            raise ValueError("stimulus ends early")
        part = words[position:position + count]
        position += count
        return part

    (frames,) = take(1)
    records = []
    for index in range(frames):
        header, beat_count = take(2)
        if header & ~HEADER_KNOWN:
            raise ValueError(f"frame {index}: unknown header bits in {header:08x}")
        if header & HEADER_RESET:
            model = Kpd()
        commit = Config.from_registers(take(len(CONFIG_OFFSETS))) if header & HEADER_COMMIT else None
        info = model.start_frame(commit)
        cut = bool(header & HEADER_CUT)
        if (header >> 8 & 0xFF) != info.octave:
            raise ValueError(f"frame {index}: header octave {header >> 8 & 0xFF}, model {info.octave}")
        if beat_count % BEATS_PER_TILE or not (
            beat_count < info.tile_count * BEATS_PER_TILE if cut else beat_count == info.tile_count * BEATS_PER_TILE
        ):
            raise ValueError(f"frame {index}: {beat_count} beats, model expects {info.tile_count} tiles")
        beats = take(beat_count)
        for number, beat in enumerate(beats):
            first = number == 0
            last = number % BEATS_PER_TILE == BEATS_PER_TILE - 1
            if beat >> 16 != (first << 1 | last):
                raise ValueError(f"frame {index}: beat {number} has sideband bits {beat >> 16:02b}")
        tiles = [beats_tile(beats[i:i + BEATS_PER_TILE]) for i in range(0, beat_count, BEATS_PER_TILE)]
        overflows = model.merger.overflows
        records += model.run_frame(tiles, cut)
        if bool(header & HEADER_BAND_OVF) != (model.merger.overflows > overflows):
            raise ValueError(f"frame {index}: header and model disagree on the band store overflow")
    if position != len(words):
        raise ValueError(f"{len(words) - position} words after the last frame")
    return records
