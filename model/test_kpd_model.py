# Tests of the reference model

import glob
import os
import sys
from dataclasses import replace

import numpy as np
import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
import gen_cases  # noqa: E402
import kpd_model as kpd  # noqa: E402

CASES = os.path.join(HERE, "..", "tests", "cases")


# helpers

def settings(width, height, **changes):
    return replace(kpd.RESET_CONFIG, width=width, height=height, octaves=1, **changes)


def blob_frame(width, height, blobs, background=100, padding=None, rng=None):
    """Tiles of a frame with Gaussian blobs (x, y, sigma, amplitude) on a flat background."""
    tiles_x, tiles_y = kpd.tile_grid(width, height)
    canvas_width = kpd.STEP * (tiles_x - 1) + kpd.TILE
    canvas_height = kpd.STEP * (tiles_y - 1) + kpd.TILE
    y, x = np.mgrid[0:canvas_height, 0:canvas_width].astype(float)
    image = np.full(x.shape, float(background))
    for bx, by, sigma, amplitude in blobs:
        image += amplitude * np.exp(-((x - bx) ** 2 + (y - by) ** 2) / (2.0 * sigma ** 2))
    image = np.clip(np.rint(image), 0, 255).astype(np.int64)
    tiles = []
    for ty in range(tiles_y):
        for tx in range(tiles_x):
            tile = image[kpd.STEP * ty:kpd.STEP * ty + kpd.TILE, kpd.STEP * tx:kpd.STEP * tx + kpd.TILE].copy()
            if padding == "noise":
                outside_x = np.arange(kpd.TILE) + kpd.STEP * tx >= width
                outside_y = np.arange(kpd.TILE) + kpd.STEP * ty >= height
                outside = outside_y[:, None] | outside_x[None, :]
                tile[outside] = rng.integers(0, 256, int(outside.sum()))
            tiles.append(tile)
    return tiles


def run(config, tiles, band_capacity=kpd.BAND_CAPACITY):
    model = kpd.Kpd(band_capacity)
    records = model.frame(tiles, commit=config)
    return model, records


def keypoints(records):
    return [r for r in records if not r.end_of_frame]


def keys(records):
    return [(r.y, r.x, r.layer) for r in keypoints(records)]


def texture_tiles(width, height, period=6.0, angle=0.3):
    tiles_x, tiles_y = kpd.tile_grid(width, height)
    scene = gen_cases.Scene(background=128, texture=(period, 90.0, angle))
    image = scene.render(kpd.STEP * (tiles_x - 1) + kpd.TILE, kpd.STEP * (tiles_y - 1) + kpd.TILE, None)
    return [
        image[kpd.STEP * ty:kpd.STEP * ty + kpd.TILE, kpd.STEP * tx:kpd.STEP * tx + kpd.TILE]
        for ty in range(tiles_y)
        for tx in range(tiles_x)
    ]


# scalar reference of the arithmetic

def slow_gaussian(pixels, kernel, x, y):
    taps = [kernel[abs(j - 4)] for j in range(9)]
    vertical = []
    for column in range(x - 4, x + 5):
        total = sum(taps[j] * int(pixels[y - 4 + j, column]) for j in range(9))
        vertical.append(min(4095, (total + 32) >> 6))
    total = sum(taps[j] * vertical[j] for j in range(9))
    return min(4095, (total + 512) >> 10)


def test_filters_match_scalar_arithmetic():
    # The vectorized filters must equal the per-pixel formulas, saturation included.
    rng = np.random.default_rng(5)
    pixels = rng.integers(0, 200, (64, 64))
    loud = (400, 380, 320, 240, 160)
    reset = kpd.RESET_CONFIG.kernels
    kernels = (reset[0], loud, reset[2], tuple(int(c) for c in rng.integers(0, 2048, 5)), reset[4])
    gauss = kpd.gaussians(pixels, kernels)
    dog = kpd.dog_layers(gauss)
    assert (gauss[1] == 4095).any() and (dog == 2047).any() and (dog == -2048).any()
    corners = [(4, 4), (59, 59), (4, 59), (59, 4)]
    for x, y in corners + [tuple(int(v) for v in rng.integers(4, 60, 2)) for _ in range(40)]:
        slow = [slow_gaussian(pixels, kernel, x, y) for kernel in kernels]
        assert list(gauss[:, y - 4, x - 4]) == slow
        slow_dog = [max(-2048, min(2047, slow[i + 1] - slow[i])) for i in range(4)]
        assert list(dog[:, y - 4, x - 4]) == slow_dog


def slow_candidate(dog, x, y, layer, contrast, edge_limit):
    def d(level, px, py):
        return int(dog[level, py - 4, px - 4])

    centre = d(layer, x, y)
    others = [
        d(layer + dl, x + dx, y + dy)
        for dl in (-1, 0, 1)
        for dy in (-1, 0, 1)
        for dx in (-1, 0, 1)
        if (dl, dy, dx) != (0, 0, 0)
    ]
    if all(centre > v for v in others):
        polarity = 1
    elif all(centre < v for v in others):
        polarity = 0
    else:
        return None
    if abs(centre) <= contrast:
        return None
    a = d(layer, x + 1, y) + d(layer, x - 1, y) - 2 * centre
    b = d(layer, x, y + 1) + d(layer, x, y - 1) - 2 * centre
    c = d(layer, x + 1, y + 1) - d(layer, x + 1, y - 1) - d(layer, x - 1, y + 1) + d(layer, x - 1, y - 1)
    det16 = 16 * a * b - c * c
    if det16 <= 0 or 256 * (a + b) ** 2 >= edge_limit * det16:
        return None
    return kpd.Candidate(x, y, layer, polarity, centre)


def edge_ratio(dog, candidate):
    """256 (A + B)^2 and det16 of a candidate."""
    def d(px, py):
        return int(dog[candidate.layer, py - 4, px - 4])

    x, y = candidate.x, candidate.y
    a = d(x + 1, y) + d(x - 1, y) - 2 * d(x, y)
    b = d(x, y + 1) + d(x, y - 1) - 2 * d(x, y)
    c = d(x + 1, y + 1) - d(x + 1, y - 1) - d(x - 1, y + 1) + d(x - 1, y - 1)
    return 256 * (a + b) ** 2, 16 * a * b - c * c


def test_detector_matches_scalar_tests():
    # A noisy tile and a densely textured one, checked at every position against a plain reading
    # of the three tests. Two runs put the contrast and the edge limit exactly on a candidate's own
    # figure, where the strict tests must reject it, and one puts the edge limit at the median.
    rng = np.random.default_rng(9)
    noisy = gen_cases.Scene(background=110, noise=12.0).render(64, 64, rng)
    dense = texture_tiles(64, 64)[0]
    boundaries = 0
    for tile, kernels in [(noisy, kpd.RESET_CONFIG.kernels), (dense, gen_cases.kernel_set(0.7, 1.26))]:
        dog = kpd.dog_layers(kpd.gaussians(tile, kernels))
        loose = kpd.detect(dog, 0, 4095)
        assert loose
        ratios = [edge_ratio(dog, c) for c in loose]
        median = sorted(left // right for left, right in ratios)[len(ratios) // 2]
        runs = [(0, 4095), (8, 194), (30, 120), (abs(loose[0].value), 194), (0, median)]
        exact = [left // right for left, right in ratios if left % right == 0 and left // right <= 4095]
        if exact:
            runs.append((0, exact[0]))
            boundaries += 1
        for contrast, edge_limit in runs:
            slow = []
            for y in range(5, 59):
                for x in range(5, 59):
                    for layer in (1, 2):
                        found = slow_candidate(dog, x, y, layer, contrast, edge_limit)
                        if found:
                            slow.append(found)
            assert kpd.detect(dog, contrast, edge_limit) == slow
    assert boundaries


# blobs

def test_bright_blob_is_minimum_and_dark_blob_maximum():
    # With d = g[k + 1] - g[k] a bright blob loses height as the blur grows, so its centre is a
    # DoG minimum (polarity 0) and a dark blob gives a maximum.
    for amplitude, polarity in [(70, 0), (-70, 1)]:
        _, records = run(settings(64, 64), blob_frame(64, 64, [(30, 33, 1.9, amplitude)]))
        centre = [r for r in keypoints(records) if (r.x, r.y) == (30, 33)]
        assert len(centre) == 1
        assert centre[0].polarity == polarity
        assert (centre[0].value < 0) == (polarity == 0)


def test_identity_kernels_give_no_keypoints():
    # Identity kernels make every Gaussian 16 times its pixel (8.4 fixed point), so every DoG
    # value is 0 and nothing passes.
    identity = ((1024, 0, 0, 0, 0),) * 5
    rng = np.random.default_rng(3)
    tiles = blob_frame(112, 112, [(30, 30, 1.9, 70), (70, 80, 2.5, -60)])
    tiles = [np.clip(t + rng.integers(-20, 21, t.shape), 0, 255) for t in tiles]
    gauss = kpd.gaussians(tiles[0], identity)
    assert (gauss == 16 * tiles[0][4:60, 4:60]).all()
    _, records = run(settings(112, 112, kernels=identity, contrast=0), tiles)
    assert records == [kpd.Record(1, 0)]


def test_equal_neighbours_never_pass():
    # A blob centred between columns 30 and 31 gives both the same DoG value, so neither is an
    # extremum, while the same blob on column 30 is found.
    config = settings(64, 64)
    for amplitude in (70, -70):
        _, records = run(config, blob_frame(64, 64, [(30, 33, 1.9, amplitude)]))
        assert (30, 33) in [(r.x, r.y) for r in keypoints(records)]
        tiles = blob_frame(64, 64, [(30.5, 33, 1.9, amplitude)])
        dog = kpd.dog_layers(kpd.gaussians(tiles[0], config.kernels))
        assert dog[1, 33 - 4, 30 - 4] == dog[1, 33 - 4, 31 - 4]
        _, records = run(config, tiles)
        assert not [r for r in keypoints(records) if r.y == 33 and r.x in (30, 31)]


# ownership and merge

def test_overlap_blob_reported_once():
    # Frame columns 48 to 63 lie in both tiles of a 112-wide frame. Both detect the blob, and only
    # the owner (tile 0 up to column 55, tile 1 from 56) reports it.
    for bx in (55, 56):
        model, records = run(settings(112, 64), blob_frame(112, 64, [(bx, 30, 1.9, 70)]))
        seen = [
            [kpd.decode_entry(w) for w in words[1:-1]]
            for words in model.queue
        ]
        assert any((c.x, c.y) == (bx, 30) for c in seen[0])
        assert any((c.x, c.y) == (bx - 48, 30) for c in seen[1])
        found = [r for r in keypoints(records) if (r.x, r.y) == (bx, 30)]
        assert len(found) == 1
        assert len(set(keys(records))) == len(keys(records))


def test_bottom_band_reported_once_from_merge():
    # A blob in rows 53 to 58 of tile (0, 0) waits in the band store and is sent while tile (0, 1)
    # is merged, where it meets its duplicate.
    for by in (53, 55, 58):
        tiles = blob_frame(64, 112, [(30, by, 1.9, -70)])
        config = settings(64, 112)
        model = kpd.Kpd()
        info = model.start_frame(config)
        first = kpd.TileEntry(0, 0, 0, 1, 0, 1, 1, 0)
        for word in kpd.tile_queue(kpd.tile_candidates(tiles[0], config), first):
            model.merger.take(word, staging=info.config)
        assert not any((r.x, r.y) == (30, by) for r in model.merger.records)
        assert any(kpd.decode_band(w)["band_row"] == by - 53 for w in model.merger.band)

        second = kpd.TileEntry(0, 0, 1, 1, 1, 0, 0, 0)
        for word in kpd.tile_queue(kpd.tile_candidates(tiles[1], config), second):
            model.merger.take(word, staging=info.config)
        found = [r for r in model.merger.records if (r.x, r.y) == (30, by)]
        assert len(found) == 1 and found[0].polarity == 1
        assert model.merger.steps[5] >= 1
        assert not model.merger.band


def test_frame_without_keypoints_ends():
    # A flat frame has no candidates and must still close with an end-of-frame record.
    model = kpd.Kpd()
    config = replace(kpd.RESET_CONFIG, width=160, height=112, octaves=2)
    records = model.frame(blob_frame(160, 112, []), commit=config)
    assert records == [kpd.Record(1, 0)]
    assert records[0].word() >> 64 == 1
    records = model.frame(blob_frame(80, 56, [], background=7))
    assert records == [kpd.Record(1, 1)]
    assert records[0].data() == 1 << 63 | 1 << 60


def lone_feature_queues(tiles_x, tiles_y, tile, rows):
    """Queues of a frame whose only candidates are in one tile, at the given local rows, and their
    duplicates in the tile below."""
    queues = []
    for ty in range(tiles_y):
        for tx in range(tiles_x):
            entry = kpd.TileEntry(0, tx, ty, int(tx == tiles_x - 1), int(ty == tiles_y - 1), int(tx == ty == 0), 0, 0)
            candidates = []
            if (tx, ty) == tile:
                candidates = [kpd.Candidate(30, y, 1, 1, 90) for y in rows]
            if (tx, ty) == (tile[0], tile[1] + 1):
                candidates = [kpd.Candidate(30, y - 48, 1, 1, 90) for y in rows if y >= 53]
            queues.append(kpd.tile_queue(candidates, entry))
    return queues


def test_lone_band_feature_keeps_its_row():
    # The band entry of row 53 is at the band head when row 56 of the same tile arrives. It was
    # written by this tile row, so it must wait for the tile below and not be sent at row 5.
    merger = kpd.Merger()
    merger.width, merger.height = 304, 256
    for words in lone_feature_queues(6, 5, (5, 3), [53, 56]):
        for word in words:
            merger.take(word)
    frame_y = [r.y for r in merger.records if not r.end_of_frame]
    assert frame_y == [3 * 48 + 53, 3 * 48 + 56]
    assert merger.steps[5] == 2 and merger.steps[4] == 0


def test_lone_band_feature_from_pixels():
    # The same case from pixels: a dark blob on local (30, 56) of tile (5, 3), ring on row 53.
    tiles = blob_frame(304, 256, [(5 * 48 + 30, 3 * 48 + 56, 1.5, -60)], background=120)
    model, records = run(settings(304, 256), tiles)
    queued = [kpd.decode_entry(w) for w in model.queue[3 * 6 + 5][1:-1]]
    assert sorted({c.y for c in queued}) == [53, 56]
    assert {r.y for r in keypoints(records)} == {197, 200, 203}


def test_frame_edge_drops():
    # Frame x above W - 6 or y above H - 6 is dropped even when the tile owns the column.
    merger = kpd.Merger()
    merger.width, merger.height = 100, 90
    entry = kpd.TileEntry(0, 1, 1, 1, 1, 0, 0, 0)
    candidates = [
        kpd.Candidate(46, 10, 1, 1, 50),   # x = 94 = W - 6
        kpd.Candidate(47, 10, 1, 1, 50),   # x = 95
        kpd.Candidate(20, 36, 2, 0, -50),  # y = 84 = H - 6
        kpd.Candidate(20, 37, 2, 0, -50),  # y = 85
    ]
    for word in kpd.tile_queue(candidates, entry):
        merger.take(word)
    assert [(r.x, r.y) for r in keypoints(merger.records)] == [(94, 58), (68, 84)]


def test_padding_changes_nothing():
    # Pixels beyond the frame reach only candidates beyond the edge, so any padding gives the
    # same records, while noisy padding does put candidates into the queue.
    blobs = [(93, 40, 1.9, 70), (40, 83, 1.9, -70), (20, 20, 1.9, 70)]
    config = settings(100, 90)
    _, flat = run(config, blob_frame(100, 90, blobs))
    dropped = 0
    for seed in range(3):
        model, noisy = run(config, blob_frame(100, 90, blobs, padding="noise", rng=np.random.default_rng(seed)))
        assert noisy == flat
        dropped += model.merger.steps[3]
    assert all(r.x <= 94 and r.y <= 84 for r in keypoints(flat))
    assert dropped > 0


def owned_reference(config, tiles):
    """Records by ownership alone, from a frame whose tiles agree in their overlaps."""
    width, height = config.width, config.height
    tiles_x, tiles_y = kpd.tile_grid(width, height)
    result = []
    for index, tile in enumerate(tiles):
        ty, tx = divmod(index, tiles_x)
        low = 5 if tx == 0 else 8
        high = 58 if tx == tiles_x - 1 else 55
        rows = 58 if ty == tiles_y - 1 else 52
        for c in kpd.tile_candidates(tile, config):
            fx, fy = 48 * tx + c.x, 48 * ty + c.y
            if low <= c.x <= high and c.y <= rows and fx <= width - 6 and fy <= height - 6:
                result.append((fy, fx, c.layer))
    return sorted(result)


def test_band_overflow_loses_nothing():
    # More than 512 band entries in one tile row overflow the band store. The tile below then
    # reports the dropped ones itself, so the records stay the same.
    config = settings(880, 112, contrast=4, kernels=gen_cases.kernel_set(0.7, 1.26))
    tiles = texture_tiles(880, 112)
    small, records = run(config, tiles)
    assert small.merger.steps[6] > 512
    assert small.merger.band_overflow
    large, unbounded = run(config, tiles, band_capacity=1 << 20)
    assert not large.merger.band_overflow
    assert records == unbounded
    assert sorted(keys(records)) == owned_reference(config, tiles)


def test_both_layers_at_one_position():
    # With kernels 1 to 3 wide, narrow, wide, layer 2 is the negative of layer 1, so a blob is a
    # maximum of one and a minimum of the other at the same position. Layer 1 leaves first.
    wide = gen_cases.gaussian_kernel(2.0)
    kernels = (kpd.RESET_CONFIG.kernels[0], wide, gen_cases.gaussian_kernel(1.0), wide, kpd.RESET_CONFIG.kernels[4])
    _, records = run(settings(64, 64, kernels=kernels), blob_frame(64, 64, [(30, 33, 1.5, 70)]))
    centre = [(r.layer, r.polarity, r.value) for r in keypoints(records) if (r.x, r.y) == (30, 33)]
    assert len(centre) == 2
    assert [layer for layer, _, _ in centre] == [1, 2]
    assert centre[0][1] != centre[1][1] and centre[0][2] == -centre[1][2]


def test_records_in_key_order_per_tile():
    # Within every tile the records leave by frame y, then x, then layer.
    config = settings(112, 112, contrast=4, kernels=gen_cases.kernel_set(0.7, 1.26))
    tiles = texture_tiles(112, 112)
    model = kpd.Kpd()
    info = model.start_frame(config)
    for index, tile in enumerate(tiles):
        ty, tx = divmod(index, 2)
        entry = kpd.TileEntry(0, tx, ty, int(tx == 1), int(ty == 1), int(index == 0), int(index == 0), 0)
        start = len(model.merger.records)
        for word in kpd.tile_queue(kpd.tile_candidates(tile, config), entry):
            model.merger.take(word, staging=info.config)
        tile_keys = keys(model.merger.records[start:])
        assert len(tile_keys) > 100
        assert tile_keys == sorted(tile_keys)


# octaves and configuration

def test_camera_octave_tiles():
    # The 2,048 x 1,536 camera image over six octaves.
    grid = kpd.image_tiles(2048, 1536, 6)
    assert grid == [(43, 32), (21, 16), (11, 8), (5, 4), (3, 2), (1, 1)]
    assert sum(x * y for x, y in grid) == 1827

    # the reset configuration is this image, so a flat image runs through the model uncommitted
    model = kpd.Kpd()
    flat = np.full((64, 64), 50)
    seen = []
    for _ in range(6):
        info = model.start_frame()
        seen.append((info.octave, info.tiles_x, info.tiles_y))
        assert model.run_frame([flat] * info.tile_count) == [kpd.Record(1, info.octave)]
    assert seen == [(o, x, y) for o, (x, y) in enumerate(grid)]
    assert model.start_frame().octave == 0


def test_commit_waits_for_octave_zero():
    # A commit sent before an octave-1 frame applies from the next octave-0 frame, and OCTAVES = 0
    # acts as 1.
    first = replace(kpd.RESET_CONFIG, width=128, height=96, octaves=2)
    second = replace(kpd.RESET_CONFIG, width=96, height=64, octaves=0, contrast=20)
    model = kpd.Kpd()
    frames = []
    for commit in [first, second, None, None, None]:
        info = model.start_frame(commit)
        frames.append((info.octave, info.width, info.commit, info.config.contrast))
        model.run_frame(blob_frame(info.width, info.height, []))
    assert frames == [(0, 128, True, 8), (1, 64, False, 8), (0, 96, True, 20), (0, 96, False, 20), (0, 96, False, 20)]
    assert model.merger.commits == 2


def test_commit_guard():
    # The generator refuses a commit right after a short octave-0 frame, which the core may not
    # have started when the request arrives.
    flat = gen_cases.Scene(background=80)
    case = gen_cases.Case("short", "", [gen_cases.Frame(settings(64, 64), flat), gen_cases.Frame(settings(64, 64), flat)], 1)
    with pytest.raises(ValueError, match="short octave-0 frame"):
        gen_cases.check_commits(gen_cases.build(case))
    case.frames[0] = gen_cases.Frame(settings(160, 64), flat)
    gen_cases.check_commits(gen_cases.build(case))


def stimulus_words(result):
    return [value for value in result.stimulus if not isinstance(value, tuple)]


def frame_headers(words):
    """Positions of the header A words of a stimulus."""
    positions = []
    position = 1
    for _ in range(words[0]):
        positions.append(position)
        header, beats = words[position:position + 2]
        position += 2 + (len(kpd.CONFIG_OFFSETS) if header & kpd.HEADER_COMMIT else 0) + beats
    return positions


def test_reset_and_cut_frames():
    # A frame after rst_n starts from the reset configuration at octave 0, and a cut frame ends
    # without an end-of-frame record.
    flat = gen_cases.Scene(background=80)
    two = replace(settings(160, 64), octaves=2)
    case = gen_cases.Case("cut", "", [gen_cases.Frame(two, flat), gen_cases.Frame(None, flat, reset=True, cut=2)], 1)
    result = gen_cases.build(case)
    gen_cases.check_commits(result)
    assert [info.octave for info in result.frames] == [0, 0]
    assert result.frames[1].config == kpd.RESET_CONFIG
    assert result.tiles == 3 + 2
    words = stimulus_words(result)
    assert kpd.run_stimulus(words) == [record for frame in result.records for record in frame]
    assert [r.end_of_frame for r in result.records[1]] == []

    # without the reset the second frame is octave 1 of the first image
    header = frame_headers(words)[1]
    words[header] &= ~kpd.HEADER_RESET
    with pytest.raises(ValueError, match="header octave"):
        kpd.run_stimulus(words)

    # nothing follows a cut frame but a reset
    model = kpd.Kpd()
    info = model.start_frame(two)
    model.run_frame(blob_frame(info.width, info.height, [])[:1], cut=True)
    with pytest.raises(RuntimeError, match="cut short"):
        model.start_frame()
    case.frames.append(gen_cases.Frame(None, flat))
    with pytest.raises(RuntimeError, match="cut short"):
        gen_cases.build(case)


def test_stimulus_header_checks():
    # The overflow bit must agree with the model, and unknown header bits are refused.
    result = gen_cases.build(gen_cases.band_overflow_case())
    words = stimulus_words(result)
    header = frame_headers(words)[0]
    assert words[header] & kpd.HEADER_BAND_OVF
    kpd.run_stimulus(words)
    for change in (kpd.HEADER_BAND_OVF, 1 << 20, kpd.HEADER_CUT):
        bad = list(words)
        bad[header] ^= change
        with pytest.raises(ValueError):
            kpd.run_stimulus(bad)


def test_register_values():
    # Register fields keep their widths, so out-of-range values are cut as the hardware cuts them.
    values = kpd.RESET_CONFIG.registers()
    assert values[:4] == [1536 << 16 | 2048, 6, 8, 194]
    assert values[4:9] == [408, 248, 55, 5, 0]
    assert kpd.Config.from_registers(values) == kpd.RESET_CONFIG
    assert kpd.CONFIG_OFFSETS[4] == 0x040 and kpd.CONFIG_OFFSETS[-1] == 0x0A0
    wide = kpd.Config.from_registers([0xFFFF_FFFF] * 29)
    assert (wide.width, wide.height, wide.octaves, wide.contrast, wide.edge_limit) == (4095, 4095, 7, 2047, 4095)
    sigmas = (1.0, 1.26, 1.59, 2.0, 2.52)
    assert tuple(gen_cases.gaussian_kernel(sigma) for sigma in sigmas) == kpd.RESET_CONFIG.kernels


# formats

def test_entry_and_record_formats():
    # Fixed words from the field tables, then random round trips.
    candidate = kpd.Candidate(x=58, y=5, layer=2, polarity=1, value=-2048)
    assert kpd.encode_candidate(candidate) == 58 << 25 | 5 << 19 | 1 << 18 | 1 << 17 | 0x800
    tile = kpd.TileEntry(end=1, tile_x=42, tile_y=31, last_in_row=1, last_row=0, first=0, commit=1, octave=5)
    assert kpd.encode_tile_entry(tile) == 1 << 31 | 1 << 30 | 42 << 23 | 31 << 16 | 1 << 15 | 1 << 12 | 5 << 9
    assert kpd.encode_band(1, 4089, 5, 2, 0, 2047) == 1 << 29 | 4089 << 17 | 5 << 14 | 1 << 13 | 2047
    record = kpd.Record(0, 3, y=1529, x=2041, layer=2, polarity=1, value=-5)
    assert record.word() == 3 << 60 | 1529 << 48 | 2041 << 36 | 2 << 34 | 1 << 33 | 0xFFB
    assert kpd.Record(1, 4).word() == 1 << 64 | 1 << 63 | 4 << 60

    rng = np.random.default_rng(17)
    for _ in range(500):
        candidate = kpd.Candidate(
            int(rng.integers(5, 59)), int(rng.integers(5, 59)), int(rng.integers(1, 3)),
            int(rng.integers(0, 2)), int(rng.integers(-2048, 2048)),
        )
        assert kpd.decode_entry(kpd.encode_candidate(candidate)) == candidate
        tile = kpd.TileEntry(*[int(rng.integers(0, limit)) for limit in (2, 128, 128, 2, 2, 2, 2, 8)])
        assert kpd.decode_entry(kpd.encode_tile_entry(tile)) == tile
        band = (int(rng.integers(0, 2)), int(rng.integers(0, 4096)), int(rng.integers(0, 6)),
                int(rng.integers(1, 3)), int(rng.integers(0, 2)), int(rng.integers(-2048, 2048)))
        decoded = kpd.decode_band(kpd.encode_band(*band))
        assert tuple(decoded.values()) == band
        record = kpd.Record(0, int(rng.integers(0, 8)), int(rng.integers(0, 4096)), int(rng.integers(0, 4096)),
                            int(rng.integers(1, 3)), int(rng.integers(0, 2)), int(rng.integers(-2048, 2048)))
        assert kpd.Record.from_word(record.word()) == record
    with pytest.raises(ValueError):
        kpd.Record.from_word(1 << 63)


def test_beats_round_trip():
    # Beat b holds row b / 32, even column in bits 7:0, with tuser on beat 0 and tlast on beat 2,047.
    rng = np.random.default_rng(19)
    tile = rng.integers(0, 256, (64, 64))
    beats = kpd.tile_beats(tile, True)
    assert beats[0] == 1 << 17 | int(tile[0, 1]) << 8 | int(tile[0, 0])
    assert beats[33] == int(tile[1, 3]) << 8 | int(tile[1, 2])
    assert beats[2047] >> 16 == 1
    assert (kpd.beats_tile([b & 0xFFFF for b in beats]) == tile).all()


# case files

CASE_FILES = sorted(glob.glob(os.path.join(CASES, "*.stim.hex")))


def test_case_files_present():
    names = {os.path.basename(p).split(".")[0] for p in CASE_FILES}
    expected = {make().name for make in gen_cases.CASES}
    assert names == expected


@pytest.mark.parametrize("path", CASE_FILES, ids=lambda p: os.path.basename(p).split(".")[0])
def test_case_file_matches_model(path):
    # The committed stimulus, run through the model, gives the committed records.
    with open(path) as handle:
        assert handle.readline().startswith("// Generated by python3 model/gen_cases.py")
    words = kpd.read_hex(path)
    expected = kpd.read_hex(path.replace(".stim.hex", ".expect.hex"))
    records = kpd.run_stimulus(words)
    assert expected[0] == len(expected) - 1
    assert [r.word() for r in records] == expected[1:]
    if not words[frame_headers(words)[-1]] & kpd.HEADER_CUT:
        assert records[-1].end_of_frame


def test_generator_is_deterministic(tmp_path):
    # Regenerating the cases gives the committed files byte for byte.
    import subprocess

    subprocess.run(
        [sys.executable, os.path.join(HERE, "gen_cases.py"), "--out", str(tmp_path)],
        check=True,
        capture_output=True,
    )
    for name in sorted(os.listdir(tmp_path)):
        with open(tmp_path / name) as fresh, open(os.path.join(CASES, name)) as committed:
            assert fresh.read() == committed.read(), name
