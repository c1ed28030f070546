#!/usr/bin/env python3
# Writes the testbench cases (stimulus and expected records) from synthetic scenes

import argparse
import os
import sys
import textwrap
from dataclasses import dataclass, field

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kpd_model as kpd  # noqa: E402

COMMAND = "python3 model/gen_cases.py --out tests/cases"


# kernels and settings

def gaussian_kernel(sigma):
    weights = np.exp(-np.arange(5) ** 2 / (2.0 * sigma * sigma))
    weights *= 1024.0 / (weights[0] + 2.0 * weights[1:].sum())
    taps = [int(round(w)) for w in weights]
    taps[0] = 1024 - 2 * sum(taps[1:])
    return tuple(taps)


def kernel_set(sigma, ratio):
    return tuple(gaussian_kernel(sigma * ratio ** k) for k in range(5))


def settings(width, height, octaves=1, contrast=8, edge_limit=194, kernels=None):
    return kpd.Config(
        width=width,
        height=height,
        octaves=octaves,
        contrast=contrast,
        edge_limit=edge_limit,
        kernels=kernels or kpd.RESET_CONFIG.kernels,
    )


# scenes

@dataclass(frozen=True)
class Blob:
    x: float
    y: float
    sigma: float
    amplitude: float


@dataclass
class Scene:
    background: float = 100.0
    gradient: tuple = (0.0, 0.0)
    noise: float = 0.0
    blobs: list = field(default_factory=list)
    texture: tuple = None

    def render(self, width, height, rng):
        y, x = np.mgrid[0:height, 0:width].astype(float)
        image = self.background + self.gradient[0] * x + self.gradient[1] * y
        for blob in self.blobs:
            image += blob.amplitude * np.exp(-((x - blob.x) ** 2 + (y - blob.y) ** 2) / (2.0 * blob.sigma ** 2))
        if self.texture is not None:
            period, amplitude, angle = self.texture
            u = x * np.cos(angle) + y * np.sin(angle)
            v = -x * np.sin(angle) + y * np.cos(angle)
            image += amplitude * np.cos(2 * np.pi * u / period + 0.4) * np.cos(2 * np.pi * v / period + 0.9)
        if self.noise:
            image += rng.normal(0.0, self.noise, image.shape)
        return np.clip(np.rint(image), 0, 255).astype(np.int64)


def random_blobs(rng, count, width, height, sigmas, amplitudes, margin=6):
    blobs = []
    for _ in range(count):
        sign = 1 if rng.random() < 0.5 else -1
        blobs.append(
            Blob(
                x=float(rng.uniform(margin, width - margin)),
                y=float(rng.uniform(margin, height - margin)),
                sigma=float(rng.uniform(*sigmas)),
                amplitude=sign * float(rng.uniform(*amplitudes)),
            )
        )
    return blobs


def halve(image):
    """Next octave of an image: 2x2 mean, rounded."""
    height, width = image.shape[0] // 2, image.shape[1] // 2
    quads = image[:2 * height, :2 * width].reshape(height, 2, width, 2)
    return (quads.sum(axis=(1, 3)) + 2) >> 2


def cut_tiles(images, info, padding, rng):
    """Tiles of a frame, from one image per tile row. Pixels beyond the frame are padded as the ISP likes."""
    tiles = []
    if isinstance(padding, Scene):
        canvas = padding.render(kpd.STEP * info.tiles_x + kpd.TILE, kpd.STEP * info.tiles_y + kpd.TILE, rng)
    for tile_y in range(info.tiles_y):
        image = images[tile_y]
        for tile_x in range(info.tiles_x):
            tile = np.empty((kpd.TILE, kpd.TILE), dtype=np.int64)
            if padding == "noise":
                tile[:] = rng.integers(0, 256, tile.shape)
            elif isinstance(padding, Scene):
                tile[:] = canvas[kpd.STEP * tile_y:kpd.STEP * tile_y + kpd.TILE,
                                 kpd.STEP * tile_x:kpd.STEP * tile_x + kpd.TILE]
            elif padding == "edge":
                rows = np.minimum(np.arange(kpd.TILE) + kpd.STEP * tile_y, info.height - 1)
                columns = np.minimum(np.arange(kpd.TILE) + kpd.STEP * tile_x, info.width - 1)
                tile[:] = image[np.ix_(rows, columns)]
            else:
                tile[:] = padding
            x0 = kpd.STEP * tile_x
            y0 = kpd.STEP * tile_y
            inside = image[y0:min(y0 + kpd.TILE, info.height), x0:min(x0 + kpd.TILE, info.width)]
            tile[:inside.shape[0], :inside.shape[1]] = inside
            tiles.append(tile)
    return tiles


# cases

@dataclass
class Frame:
    commit: kpd.Config = None
    scene: Scene = None
    image: np.ndarray = None
    padding: object = "edge"
    row_scenes: list = None
    # rst_n before the frame, and a frame that stops after this many tiles
    reset: bool = False
    cut: int = None


@dataclass
class Case:
    name: str
    checks: str
    frames: list
    seed: int
    # the bench waits for each frame's records before the next commit
    paced: bool = False


def basic_case():
    blobs = [
        # tile cores
        Blob(30, 28, 1.9, 60), Blob(80, 30, 1.9, -60), Blob(125, 75, 1.9, 60), Blob(30, 80, 1.9, -60),
        # left and top frame edges
        Blob(6, 40, 1.9, 60), Blob(90, 6, 1.9, -60),
        # horizontal overlaps
        Blob(56, 30, 1.9, -60), Blob(104, 82, 1.9, 60),
        # bottom band of tile row 0
        Blob(75, 55, 1.9, 60), Blob(140, 56, 1.9, -60), Blob(20, 54, 1.9, -60),
        # right and bottom frame edges
        Blob(152, 40, 1.9, 60), Blob(154, 90, 1.9, -60), Blob(60, 104, 1.9, -60), Blob(110, 106, 1.9, 60),
    ]
    scene = Scene(background=100, gradient=(0.15, -0.1), noise=0.6, blobs=blobs)
    commit = settings(160, 112, contrast=6, kernels=kernel_set(1.1, 1.25))
    return Case(
        "basic",
        "Blobs in tile cores, in the horizontal overlaps, in the bottom band and at every frame edge, "
        "with kernels other than the reset ones.",
        [Frame(commit, scene)],
        seed=11,
    )


def pyramid_frames(rng, commit, width, height, octaves):
    blobs = (
        random_blobs(rng, 10, width, height, (1.4, 2.2), (40, 80))
        + random_blobs(rng, 6, width, height, (3.0, 4.2), (50, 90), margin=14)
        + random_blobs(rng, 4, width, height, (6.0, 8.0), (60, 100), margin=28)
    )
    scene = Scene(background=110, gradient=(0.1, 0.05), noise=0.5, blobs=blobs)
    image = scene.render(width, height, rng)
    frames = []
    for octave in range(octaves):
        frames.append(Frame(commit if octave == 0 else None, image=image, padding="noise"))
        image = halve(image)
    return frames


def octaves_case():
    rng = np.random.default_rng(23)
    commit = settings(160, 112, octaves=3)
    frames = pyramid_frames(rng, commit, 160, 112, 3) + pyramid_frames(rng, None, 160, 112, 3)
    return Case(
        "octaves",
        "Two camera images of three octaves (160 x 112, 80 x 56, 40 x 28). Octave counting and wrap, "
        "octave fields, and padding that differs from tile to tile.",
        frames,
        seed=29,
    )


def config_case():
    rng = np.random.default_rng(31)
    first = settings(160, 112, octaves=2, contrast=6)
    second = settings(112, 80, octaves=1, contrast=12, edge_limit=150, kernels=kernel_set(1.2, 1.3))
    third = settings(128, 96, octaves=3, contrast=3, edge_limit=300, kernels=kernel_set(0.8, 1.35))
    # Kernels 0 and 4 have a gain of about 2.5 a pass, so their Gaussians saturate and DoG layers 0
    # and 3 sit at -2,048 and 2,047. Kernels 1 to 3 go wide, narrow, wide, which makes layer 2 the
    # negative of layer 1, so every keypoint shows in both layers at one position.
    loud = (400, 380, 320, 240, 160)
    wide = gaussian_kernel(2.0)
    kernels = (loud, wide, gaussian_kernel(1.0), wide, loud)
    fourth = settings(96, 64, octaves=0, contrast=8, kernels=kernels)

    def scene(count, width, height):
        return Scene(
            background=90,
            gradient=(0.2, 0.1),
            noise=0.6,
            blobs=random_blobs(rng, count, width, height, (1.6, 3.0), (60, 100)),
        )

    frames = []
    frames += pyramid_frames(rng, first, 160, 112, 2)
    frames.append(Frame(second, scene(12, 112, 80)))
    third_frames = pyramid_frames(rng, third, 128, 96, 3)
    # the fourth settings are committed before an octave-1 frame and wait for the next octave 0
    third_frames[1].commit = fourth
    frames += third_frames
    frames.append(Frame(None, scene(8, 96, 64)))
    frames.append(Frame(None, scene(8, 96, 64)))
    return Case(
        "config",
        "Back-to-back frames whose kernels, thresholds, frame size and octave count all differ. "
        "One commit is sent before an octave-1 frame and applies at the next octave-0 frame. "
        "OCTAVES = 0 acts as 1. The last settings saturate two Gaussians and DoG layers 0 and 3 at "
        "both limits, and give both layers at one position.",
        frames,
        seed=37,
    )


def empty_tiles_case():
    blobs = [
        # tile (0, 0)
        Blob(28, 26, 1.6, 60), Blob(20, 40, 2.0, -50),
        # tile (2, 0): local row 57 and local column 57
        Blob(126, 57, 1.5, -60), Blob(153, 30, 1.5, 60),
        # tile (3, 1): local column 58, last tile of its row
        Blob(202, 70, 1.5, 60),
        # tile (1, 2): local row 58, last tile row
        Blob(78, 154, 1.5, -60),
    ]
    scene = Scene(background=100, blobs=blobs)
    return Case(
        "empty_tiles",
        "Empty tiles between populated ones and an empty last tile. Candidates in local rows and "
        "columns 57 and 58, at the right and bottom frame edges.",
        [Frame(settings(208, 160), scene)],
        seed=41,
    )


def dark_case():
    rng = np.random.default_rng(43)
    lit = Scene(background=70, noise=0.5, blobs=random_blobs(rng, 8, 112, 64, (1.4, 2.5), (40, 70)))
    return Case(
        "dark",
        "A dark flat frame with no keypoints, which still ends with an end-of-frame record, "
        "then a frame with keypoints.",
        [Frame(settings(112, 64), Scene(background=6)), Frame(None, lit)],
        seed=47,
    )


def dense_case():
    scene = Scene(background=128, texture=(6.0, 90.0, 0.3))
    commit = settings(112, 112, contrast=4, kernels=kernel_set(0.7, 1.26))
    small = settings(64, 64, contrast=4, kernels=kernel_set(0.7, 1.26))
    # one-tile frames back to back, each started while the credit is short
    turned = [Scene(background=128, texture=(6.0, 90.0, 0.4 + 0.2 * index)) for index in range(5)]
    return Case(
        "dense",
        "A fine texture that gives about 300 candidates in every tile, to back-pressure the "
        "filters when kp_tready is throttled. Five one-tile frames follow, the last four with no gap, "
        "so their first slots wait for credit.",
        [Frame(commit, scene), Frame(small, turned[0])] + [Frame(None, scene) for scene in turned[1:]],
        seed=53,
    )


def band_sparse_case():
    # a dark blob centred on local (30, 56) of tile (5, 3) has its ring at local rows 53 and 59
    scene = Scene(background=120, blobs=[Blob(5 * 48 + 30, 3 * 48 + 56, 1.5, -60)])
    return Case(
        "band_sparse",
        "One feature in an otherwise flat frame of 6 x 5 tiles, with candidates in local rows 53 "
        "and 56 of tile (5, 3). The band store holds only that feature, so the entry of row 53 is at "
        "its head while row 56 arrives and must not be taken as a band entry of the tile above.",
        [Frame(settings(304, 256), scene)],
        seed=59,
    )


def band_mismatch_case():
    # the two tile rows see different pixels in their 16-row overlap
    both = Blob(80, 30, 1.9, 60)
    upper = Scene(background=100, blobs=[both, Blob(40, 54, 1.9, -60), Blob(80, 56, 1.9, 60)])
    lower = Scene(background=100, blobs=[both, Blob(15, 58, 1.9, 60), Blob(30, 100, 1.9, -60)])
    return Case(
        "band_mismatch",
        "Tile rows that see different pixels in their overlap. Band entries without a duplicate "
        "are sent from the band store, before a later candidate and at the end of a tile, and the "
        "tile below reports what the tile above did not see.",
        [Frame(settings(112, 112), row_scenes=[upper, lower])],
        seed=71,
    )


def workload_case():
    rng = np.random.default_rng(61)
    blobs = random_blobs(rng, 40, 208, 160, (1.2, 3.0), (30, 80))
    scene = Scene(background=100, gradient=(0.2, 0.15), noise=1.0, blobs=blobs)
    return Case(
        "workload",
        "Sustained workload at the reset kernels and thresholds, with a moderate number of "
        "keypoints. The testbench measures the tile period and the activity on it.",
        [Frame(settings(208, 160), scene)],
        seed=67,
    )


def resets_case():
    # one tile, two configurations that give different records from the same pixels
    blobs = [Blob(20, 22, 1.7, 60), Blob(40, 18, 1.6, -60), Blob(30, 40, 1.8, 60),
             Blob(52, 30, 1.6, -60), Blob(14, 52, 1.7, -60), Blob(50, 52, 1.7, 60),
             Blob(55, 12, 1.5, 60), Blob(8, 8, 1.5, -60)]
    scene = Scene(background=100, gradient=(0.1, -0.1), noise=0.5, blobs=blobs)
    first = settings(64, 64, octaves=1, contrast=6, kernels=kernel_set(1.1, 1.25))
    second = settings(60, 56, octaves=0, contrast=10, edge_limit=160, kernels=kernel_set(1.0, 1.3))
    rng = np.random.default_rng(73)
    image = scene.render(64, 64, rng)
    image[56:, :] = 100
    image[:, 60:] = 100
    return Case(
        "resets",
        "Two one-tile frames of the same pixels, each committed with its own configuration. The "
        "reset runs tell from the records whether the core used the old or the new configuration "
        "after a reset in the middle of a commit or a snapshot.",
        [Frame(first, image=image, padding=100), Frame(second, image=image, padding=100)],
        seed=79,
        paced=True,
    )


def handover_case():
    # Kernel 0 has outer taps, which the other cases leave at 0 or 1.
    first = settings(128, 128, octaves=2, contrast=4, kernels=kernel_set(1.3, 1.2))
    second = settings(64, 64, contrast=50, edge_limit=120)
    grid = [Blob(12 + 17 * i + 8 * (j % 2), 12 + 17 * j, 2.3, 60 * (-1) ** (i + j)) for i in range(7) for j in range(7)]
    # keypoints in local row 58, the last row that the detector tests, with |DoG| near 42
    last_row = [Blob(20, 24, 2.3, 60)] + [Blob(x, 58, 2.3, 35 * (-1) ** i) for i, x in enumerate((32, 41, 50, 58))]
    rng = np.random.default_rng(83)
    return Case(
        "handover",
        "A commit sent before the octave-1 frame of a two-octave image is taken by the octave-0 frame "
        "that follows it with no gap. The octave-1 frame has keypoints in local row 58 whose DoG "
        "passes the old contrast and not the new one, and the first kernel set has outer taps in "
        "kernel 0. At full rate the last slots of one frame and the first of the next share the "
        "pipeline.",
        [
            Frame(first, Scene(background=100, gradient=(0.1, 0.05), noise=0.5, blobs=grid)),
            Frame(second, image=Scene(background=100, noise=0.5, blobs=last_row).render(64, 64, rng)),
            Frame(None, Scene(background=100, noise=0.5, blobs=random_blobs(rng, 6, 64, 64, (1.6, 2.2), (80, 100)))),
        ],
        seed=83,
    )


def band_overflow_case():
    # Kernels 1 and 3 pass the pixels unchanged, so every dot on a two-pixel grid is an extremum
    # of both layer 1 and layer 2.
    kernels = (gaussian_kernel(0.5), (1024, 0, 0, 0, 0), gaussian_kernel(0.8), (1024, 0, 0, 0, 0), gaussian_kernel(1.2))
    commit = settings(209, 112, contrast=2, edge_limit=4095, kernels=kernels)
    y, x = np.mgrid[0:112, 0:209]
    image = np.where((y >= 51) & (y <= 60) & (x % 2 == 0) & (y % 2 == 0), 200, 60)
    return Case(
        "band_overflow",
        "Dots on a two-pixel grid in frame rows 52 to 60 give about 145 band entries a tile, so the "
        "band store fills in the fourth tile of row 0 and drops 82 entries, which the tile row below "
        "reports itself. The frame is 48 x 4 + 17 pixels wide, so its last tile holds 17 columns.",
        [Frame(commit, image=image, padding=60)],
        seed=89,
    )


def beyond_edge_case():
    # two keypoints near the left frame edge, then only the texture beyond the right edge
    blobs = [Blob(7, 12, 1.3, 60), Blob(7, 26, 1.3, -60)]
    commit = settings(16, 352, contrast=4, kernels=kernel_set(0.7, 1.26))
    return Case(
        "beyond_edge",
        "A frame of 16 x 352 pixels whose padding beyond the right frame edge holds the dense "
        "texture. Two keypoints near the left edge come first and fill the egress buffer, and every "
        "later candidate is dropped, so the merger must go on dropping while its records wait on "
        "kp_tready.",
        [Frame(commit, Scene(background=128, blobs=blobs), padding=Scene(background=128, texture=(6.0, 90.0, 0.3)))],
        seed=97,
    )


def reset_frame_case():
    # blobs in the cores, the overlaps, the bottom band and the columns owned by tile (4, 0)
    blobs = [
        Blob(6, 20, 1.9, 60), Blob(30, 30, 1.9, -60), Blob(57, 14, 1.9, 60), Blob(80, 40, 1.9, -60),
        Blob(105, 9, 1.9, 60), Blob(125, 33, 1.9, 60), Blob(150, 55, 1.9, -60), Blob(170, 26, 1.9, -60),
        Blob(200, 44, 1.9, 60), Blob(40, 56, 1.9, 60), Blob(100, 58, 1.9, -60), Blob(201, 20, 1.9, -60),
    ]
    scene = Scene(background=100, gradient=(0.05, 0.1), noise=0.6, blobs=blobs)
    small = settings(64, 64, octaves=2, contrast=6, kernels=kernel_set(1.1, 1.25))
    return Case(
        "reset_frame",
        "A one-tile frame on two octaves leaves the octave count at 1. After rst_n the core must be "
        "back on the reset configuration, and the first four tiles of the 43 x 32 tile frame of "
        "octave 0 give its records: no end of frame, and none from the bottom band or from the columns "
        "of tile (4, 0).",
        [Frame(small, scene), Frame(None, scene, reset=True, cut=4)],
        seed=101,
    )


CASES = [
    basic_case,
    octaves_case,
    config_case,
    empty_tiles_case,
    dark_case,
    dense_case,
    band_sparse_case,
    band_mismatch_case,
    workload_case,
    resets_case,
    handover_case,
    band_overflow_case,
    beyond_edge_case,
    reset_frame_case,
]


# output

@dataclass
class Result:
    case: Case
    stimulus: list
    records: list
    frames: list
    tiles: int


def build(case):
    rng = np.random.default_rng(case.seed)
    model = kpd.Kpd()
    stimulus = [len(case.frames)]
    records = []
    frames = []
    tiles_total = 0
    for position, frame in enumerate(case.frames):
        if frame.reset:
            model = kpd.Kpd()
        info = model.start_frame(frame.commit)
        if frame.row_scenes is not None:
            images = [scene.render(info.width, info.height, rng) for scene in frame.row_scenes]
        elif frame.image is not None:
            images = [frame.image[:info.height, :info.width]] * info.tiles_y
        else:
            images = [frame.scene.render(info.width, info.height, rng)] * info.tiles_y
        if len(images) != info.tiles_y or any(image.shape != (info.height, info.width) for image in images):
            raise ValueError(f"{case.name}: frame {position} images do not fit {info.width} x {info.height}")
        tiles = cut_tiles(images, info, frame.padding, rng)
        if frame.cut is not None:
            tiles = tiles[:frame.cut]
        overflows = model.merger.overflows
        frame_records = model.run_frame(tiles, frame.cut is not None)
        overflow = model.merger.overflows > overflows

        header = info.octave << 8
        header |= kpd.HEADER_COMMIT if frame.commit is not None else 0
        header |= kpd.HEADER_RESET if frame.reset else 0
        header |= kpd.HEADER_CUT if frame.cut is not None else 0
        header |= kpd.HEADER_BAND_OVF if overflow else 0
        stimulus += [("frame", position, info, frame, len(tiles), overflow), header, len(tiles) * kpd.BEATS_PER_TILE]
        if frame.commit is not None:
            stimulus += frame.commit.registers()
        for index, tile in enumerate(tiles):
            stimulus += kpd.tile_beats(tile, index == 0)

        records.append(frame_records)
        frames.append(info)
        tiles_total += len(tiles)
    return Result(case, stimulus, records, frames, tiles_total)


def write_stimulus(path, result):
    with open(path, "w") as handle:
        handle.write(f"// Generated by {COMMAND}, do not edit\n")
        handle.write(f"// case {result.case.name}: {len(result.frames)} frames, {result.tiles} tiles\n")
        for value in result.stimulus:
            if isinstance(value, tuple):
                _, position, info, frame, tiles, overflow = value
                note = (
                    (", after rst_n" if frame.reset else "")
                    + (", commit sent" if frame.commit is not None else "")
                    + (", takes the commit" if info.commit else "")
                    + (f", cut after {tiles} tiles" if frame.cut is not None else "")
                    + (", band store overflows" if overflow else "")
                )
                handle.write(
                    f"// frame {position}: octave {info.octave}, {info.width} x {info.height}, "
                    f"{info.tiles_x} x {info.tiles_y} tiles{note}\n"
                )
            else:
                handle.write(f"{value:08x}\n")


def write_expect(path, result):
    count = sum(len(frame) for frame in result.records)
    with open(path, "w") as handle:
        handle.write(f"// Generated by {COMMAND}, do not edit\n")
        handle.write(f"// case {result.case.name}: {count} records\n")
        handle.write(f"{count:017x}\n")
        for position, frame in enumerate(result.records):
            keypoints = sum(not record.end_of_frame for record in frame)
            handle.write(f"// frame {position}: {keypoints} keypoints\n")
            for record in frame:
                handle.write(f"{record.word():017x}\n")


README_HEAD = """\
.. Generated by {command}, do not edit

==========
Test cases
==========

Each case is a stream of frames for the top-level testbench and the records that the reference
model (``model/kpd_model.py``) expects for it. The generator builds the frames from synthetic
scenes with fixed seeds, so a rerun gives the same files. Every case starts from reset, and a frame
can ask for another reset before it.

.. list-table::
   :header-rows: 1
   :widths: 14 8 8 10 60

   * - Case
     - Frames
     - Tiles
     - Records
     - What it checks
"""

README_TAIL = """
The cases hold {tiles} tiles together, which is {cycles:,} cycles of pixel input with two lanes.
The largest stimulus file has {words:,} words and the largest expectation {records:,} records.

Stimulus
========

``NAME.stim.hex`` holds 32-bit words for ``$readmemh``, one a line, with ``//`` comments. Word 0 is
the number of frames. Each frame then has two header words, an optional register block and its
beats.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Word
     - Contents
   * - header A
     - bit 31: a commit precedes the frame. Bit 30: ``rst_n`` precedes the frame, with no commit
       pending. Bit 29: the frame is cut short after its beats and has no end-of-frame record
       (only the last frame of a case). Bit 16: the band store overflows in this frame, so
       ``BAND_OVF`` is set. Bits 15:8: the octave that the model gives the frame (for information)
   * - header B
     - number of beats in the frame, 2,048 a tile
   * - registers
     - present when bit 31 of header A is set: 29 values for ``FRAME_SIZE``, ``OCTAVES``,
       ``CONTRAST``, ``EDGE_LIMIT`` and ``KERNEL0_C0`` to ``KERNEL4_C4``, in address order
   * - beats
     - bit 17: ``pix_tuser``, bit 16: ``pix_tlast``, bits 15:0: ``pix_tdata``

The testbench writes the 29 registers and ``CTRL.COMMIT``, reads ``CTRL`` until ``COMMIT_BUSY`` is
1, waits 8 more ``pclk`` cycles and then sends the frame. It waits for ``COMMIT_DONE`` only before
the next commit. The model applies a commit at the first octave-0 frame at or after the frame
that carries it. Every commit follows a frame that either has an octave above 0 or has at
least three tiles, because that frame must have started in the core before the request arrives,
or it would take the commit itself.

Expected records
================

``NAME.expect.hex`` holds 68-bit values (17 hex digits). Line 0 is the number of records ``R``,
followed by ``R`` records with ``kp_tlast`` in bit 64 and ``kp_tdata`` in bits 63:0. A comment line
marks the start of each frame.
"""


def write_readme(path, results):
    with open(path, "w") as handle:
        handle.write(README_HEAD.format(command=COMMAND))
        for result in results:
            count = sum(len(frame) for frame in result.records)
            handle.write(f"   * - ``{result.case.name}``\n")
            handle.write(f"     - {len(result.frames)}\n")
            handle.write(f"     - {result.tiles}\n")
            handle.write(f"     - {count}\n")
            lines = textwrap.wrap(result.case.checks, 92)
            handle.write(f"     - {lines[0]}\n")
            for line in lines[1:]:
                handle.write(f"       {line}\n")
        tiles = sum(result.tiles for result in results)
        words = max(sum(not isinstance(v, tuple) for v in result.stimulus) for result in results)
        records = max(sum(len(frame) for frame in result.records) for result in results)
        handle.write(README_TAIL.format(tiles=tiles, cycles=tiles * kpd.BEATS_PER_TILE, words=words, records=records))


def check_commits(result):
    """A commit must follow a frame that has surely started in the core."""
    if result.case.paced:
        return
    previous = None
    for value in result.stimulus:
        if not isinstance(value, tuple):
            continue
        _, position, info, frame, _, _ = value
        if frame.reset:
            previous = None
        if frame.commit is not None and previous is not None and previous.octave == 0 and previous.tile_count < 3:
            raise ValueError(f"{result.case.name}: commit before frame {position} follows a short octave-0 frame")
        if frame.cut is not None and position != len(result.frames) - 1:
            raise ValueError(f"{result.case.name}: frame {position} is cut short but is not the last one")
        previous = info


def main():
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("--out", required=True, help="output folder, normally tests/cases")
    parser.add_argument("--case", action="append", help="write only this case (repeatable)")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    results = []
    for make in CASES:
        case = make()
        if arguments.case and case.name not in arguments.case:
            continue
        result = build(case)
        check_commits(result)
        write_stimulus(os.path.join(arguments.out, f"{case.name}.stim.hex"), result)
        write_expect(os.path.join(arguments.out, f"{case.name}.expect.hex"), result)
        keypoints = sum(not record.end_of_frame for frame in result.records for record in frame)
        print(f"{case.name:12s} {len(result.frames):2d} frames {result.tiles:3d} tiles {keypoints:5d} keypoints")
        results.append(result)
    if not arguments.case:
        write_readme(os.path.join(arguments.out, "README.rst"), results)


if __name__ == "__main__":
    main()
