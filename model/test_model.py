import random
import sys

sys.path.insert(0, __file__.rsplit('/', 1)[0])

import espalier_model as m

# the released radius and the derivative's
RADII = (2, 3)


def test_offset_table_matches_specification():
    expected = {
        0: [(0, 1), (0, 2), (0, 3), (0, 4)],
        1: [(0, 1), (1, 2), (1, 3), (2, 4)],
        2: [(1, 1), (2, 2), (3, 3), (4, 4)],
        3: [(1, 0), (2, 1), (3, 1), (4, 2)],
        4: [(1, 0), (2, 0), (3, 0), (4, 0)],
    }
    for sector, offsets in expected.items():
        assert m.sector_offsets(sector, 4) == offsets


def test_offset_symmetry():
    for sector in range(16):
        offsets = m.sector_offsets(sector, 4)
        opposite = m.sector_offsets((sector + 8) % 16, 4)
        assert opposite == [(-dr, -dc) for dr, dc in offsets]
    for sector in (5, 6, 7):
        mirrored = m.sector_offsets(8 - sector, 4)
        assert m.sector_offsets(sector, 4) == [(dr, -dc) for dr, dc in mirrored]


def test_samples_are_distinct():
    for radius in (2, 3, 4):
        for sector in range(16):
            offsets = m.sector_offsets(sector, radius)
            points = [(0, 0)] + offsets + [(-dr, -dc) for dr, dc in offsets]
            assert len(set(points)) == 2 * radius + 1, (radius, sector)
            for d, (dr, dc) in enumerate(offsets, start=1):
                assert max(abs(dr), abs(dc)) == d


def test_reciprocal_table_range():
    assert min(m.RECIP_TABLE) == 2052
    assert max(m.RECIP_TABLE) == 4080
    assert all(a > b for a, b in zip(m.RECIP_TABLE, m.RECIP_TABLE[1:]))


def test_sector_boundaries():
    assert m.sector_of(100, 0) == 0
    assert m.sector_of(0, 100) == 4
    assert m.sector_of(-100, 0) == 8
    assert m.sector_of(0, -100) == 12
    assert m.sector_of(100, 100) == 2
    assert m.sector_of(-100, -100) == 10
    assert m.sector_of(100, 41) == 2 - 1


def test_sobel_fits_twelve_bits():
    frame = [[0, 512, 1023]] * 3
    for radius in RADII:
        trace = m.pixel_trace(m.Window(frame, 1, 1, 3, 3, radius), m.Config(), radius)
        assert trace['gx'] == 2046, radius
        assert trace['sector'] == 0, radius


def test_identity_table_passes_input():
    rng = random.Random(5)
    frame = [[rng.randrange(1024) for _ in range(24)] for _ in range(8)]
    for radius in RADII:
        assert m.sharpen_frame(frame, m.Config(), radius) == frame, radius


def test_thin_line_uses_rising_run_only():
    frame = [[100, 100, 100, 150, 200, 150, 101] for _ in range(7)]
    for radius in RADII:
        trace = m.pixel_trace(m.Window(frame, 3, 3, 7, 7, radius), m.Config(), radius)
        assert len(trace['g']) == 2 * radius
        assert trace['sector'] == 0
        assert trace['m0'] == 100
        assert trace['m1'] == 0
        assert trace['m2'] == 100


def test_sharpening_overshoots_within_margin():
    row = [100] * 10 + [120, 300] + [320] * 12
    frame = [list(row) for _ in range(8)]
    cfg = m.Config(ratio=[3072] * 64, width=24, height=8, margin=64)
    for radius in RADII:
        result = m.sharpen_frame(frame, cfg, radius)
        assert result[4][9] == 60, radius
        assert result[4][12] == 360, radius
        assert result[4][0] == 100, radius
        assert result[4][23] == 320, radius


def test_radius_reaches_every_stage():
    # a wide difference three samples out is seen at RADIUS 3 alone
    row = [100, 100, 100, 100, 101, 102, 400, 400]
    frame = [list(row) for _ in range(7)]
    traces = {radius: m.pixel_trace(m.Window(frame, 3, 3, 8, 7, radius), m.Config(), radius) for radius in RADII}
    assert sorted(traces[3]['samples']) == list(range(-3, 4))
    assert [traces[2][key] for key in ('m0', 'm1', 'm2', 'ci')] == [2, 4, 10, 1]
    assert [traces[3][key] for key in ('m0', 'm1', 'm2', 'ci')] == [300, 1494, 7460, 2]
    cfg = m.Config(width=24, height=8, ratio=[2048] * 64, margin=1023)
    picture = [[100] * 4 + [101, 102, 400] + [400] * 17 for _ in range(8)]
    results = {}
    for radius in RADII:
        stream = m.Stream(radius)
        stream.commit(cfg)
        for y in range(8):
            for b in range(12):
                stream.beat(m.pack(picture[y][2 * b], picture[y][2 * b + 1]), 1 if y == 0 and b == 0 else 0,
                            1 if b == 11 else 0)
        expected = m.sharpen_frame(picture, cfg, radius)
        assert [m.unpack(beat[0]) for beat in stream.outputs] == [
            (expected[y][2 * b], expected[y][2 * b + 1]) for y in range(8) for b in range(12)], radius
        results[radius] = stream.outputs
    assert results[2] != results[3]


def test_early_tuser_completes_frame():
    for radius in RADII:
        stream = m.Stream(radius)
        stream.commit(m.Config(width=24, height=8))
        for beat in range(12 * 3):
            stream.beat(beat, 1 if beat == 0 else 0, 1 if beat % 12 == 11 else 0)
        stream.beat(7, 1, 0)
        assert stream.status & (1 << m.EVENT_TUSER_EARLY)
        assert len(stream.outputs) == 12 * 8
        assert stream.frame_count == 2


def step_frame(width=24, height=8):
    # a soft vertical step across columns 0 to 3, which changes both pixels of the first pair
    return [[100, 200, 500] + [700] * (width - 3) for _ in range(height)]


def test_bypass_passes_every_pixel():
    frame = step_frame()
    for radius in RADII:
        cfg = m.Config(width=24, height=8, margin=200, ratio=[512] * 64)
        sharpened = m.sharpen_frame(frame, cfg, radius)
        assert sharpened[0][0] != frame[0][0] and sharpened[0][1] != frame[0][1], radius
        cfg.bypass = True
        assert m.sharpen_frame(frame, cfg, radius) == frame, radius
        assert cfg.copy().bypass


def stream_frame(stream, frame):
    first = len(stream.outputs)
    beats = []
    for y, row in enumerate(frame):
        for b in range(len(row) // 2):
            beat = (m.pack(row[2 * b], row[2 * b + 1]), 1 if y == 0 and b == 0 else 0,
                    1 if 2 * b + 2 == len(row) else 0)
            beats.append(beat)
            stream.beat(*beat)
    return beats, stream.outputs[first:]


def test_bypass_applies_per_frame():
    for radius in RADII:
        bypass_per_frame(radius)


def bypass_per_frame(radius):
    stream = m.Stream(radius)
    frame = step_frame()
    sharpen = m.Config(width=24, height=8, margin=200, ratio=[512] * 64)
    passing = sharpen.copy()
    passing.bypass = True

    stream.commit(passing)
    beats, outputs = stream_frame(stream, frame)
    assert outputs == beats

    # the mode stays until a commit changes it
    beats, outputs = stream_frame(stream, frame)
    assert outputs == beats

    stream.commit(sharpen)
    beats, outputs = stream_frame(stream, frame)
    assert outputs != beats
    assert [beat[1:] for beat in outputs] == [beat[1:] for beat in beats]
    assert outputs[0] != beats[0]


def test_pixel_reset_clears_bypass():
    stream = m.Stream()
    passing = m.Config(width=24, height=8, bypass=True)
    stream.commit(passing)
    stream_frame(stream, step_frame())
    assert stream.active.bypass
    stream.reset()
    assert not stream.active.bypass



# width index range

SECTOR_CLASSES = {'axis': 0, '22.5 degrees': 1, 'diagonal': 2}


def widest_profile(radius):
    # ones between the two outer differences, which are tried within 48 of each other because
    # the widest profiles balance them
    total = 1023 - 2 * (radius - 1)
    best = None
    for first in range(1, total):
        for last in range(max(1, first - 48), min(total - first, first + 48) + 1):
            h = {k: 1 for k in range(-radius, radius)}
            h[-radius] = first
            h[radius - 1] = last
            m0 = sum(h.values())
            m1 = sum(value * (2 * k + 1) for k, value in h.items())
            m2 = sum(value * (2 * k + 1) ** 2 for k, value in h.items())
            v8 = m.profile_width(m0, m1, m2, 0, radius)['v8']
            if best is None or v8 > best[0]:
                best = (v8, h)
    return best[1]


def profile_frame(h, sector, radius):
    """A frame whose samples along the sector's normal through its centre give h."""
    samples = {-radius: 0}
    for d in range(-radius, radius):
        samples[d + 1] = samples[d] + h[d]
    projection = {0: lambda r, c: c, 1: lambda r, c: 2 * c + r, 2: lambda r, c: r + c}[sector]
    offsets = m.sector_offsets(sector, radius)
    position = {0: 0}
    for d, (dr, dc) in enumerate(offsets, start=1):
        position[d] = projection(dr, dc)
        position[-d] = projection(-dr, -dc)
    frame = []
    for r in range(-radius, radius + 1):
        row = []
        for c in range(-radius, radius + 1):
            t = projection(r, c)
            nearest = min(position, key=lambda d: (abs(position[d] - t), abs(d)))
            row.append(samples[nearest])
        frame.append(row)
    return frame, samples


def largest_indices(radius):
    h = widest_profile(radius)
    indices = {}
    for name, sector in SECTOR_CLASSES.items():
        frame, samples = profile_frame(h, sector, radius)
        size = 2 * radius + 1
        trace = m.pixel_trace(m.Window(frame, radius, radius, size, size, radius), m.Config(), radius)
        assert trace['sector'] == sector, (name, trace['sector'])
        assert trace['samples'] == samples, name
        assert all(trace['keep'].values()), name
        indices[name] = trace['idx']
    return indices


def test_width_index_spans_table():
    indices = largest_indices(m.RADIUS)
    assert indices['diagonal'] == 63, indices
    assert 32 <= indices['axis'] < indices['22.5 degrees'] < 63, indices


def test_width_shift_at_every_radius():
    assert [m.width_shift(radius) for radius in (2, 3, 4)] == [6, 7, 8]
    for radius in (3, 4):
        indices = largest_indices(radius)
        assert indices['diagonal'] == 63, (radius, indices)
        assert 32 <= indices['axis'] < indices['22.5 degrees'] < 63, (radius, indices)

if __name__ == '__main__':
    failed = 0
    tests = [(name, fn) for name, fn in sorted(globals().items()) if name.startswith('test_')]
    for name, fn in tests:
        try:
            fn()
        except AssertionError as error:
            failed += 1
            print('FAIL', name, error)
    print(f'{len(tests) - failed} passed, {failed} failed')
    sys.exit(1 if failed else 0)
