import random
import sys

sys.path.insert(0, __file__.rsplit('/', 1)[0])

import espalier_model as m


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
    trace = m.pixel_trace(m.Window(frame, 1, 1, 3, 3), m.Config())
    assert trace['gx'] == 2046
    assert trace['sector'] == 0


def test_identity_table_passes_input():
    rng = random.Random(5)
    frame = [[rng.randrange(1024) for _ in range(24)] for _ in range(8)]
    assert m.sharpen_frame(frame, m.Config()) == frame


def test_thin_line_uses_rising_run_only():
    frame = [[100, 100, 100, 150, 200, 150, 101] for _ in range(7)]
    trace = m.pixel_trace(m.Window(frame, 3, 3, 7, 7), m.Config())
    assert trace['sector'] == 0
    assert trace['m0'] == 100
    assert trace['m1'] == 0
    assert trace['m2'] == 100


def test_sharpening_overshoots_within_margin():
    row = [100] * 10 + [120, 300] + [320] * 12
    frame = [list(row) for _ in range(8)]
    cfg = m.Config(ratio=[3072] * 64, width=24, height=8, margin=64)
    result = m.sharpen_frame(frame, cfg)
    assert result[4][9] == 60
    assert result[4][12] == 360
    assert result[4][0] == 100
    assert result[4][23] == 320


def test_early_tuser_completes_frame():
    stream = m.Stream()
    stream.commit(m.Config(width=24, height=8))
    for beat in range(12 * 3):
        stream.beat(beat, 1 if beat == 0 else 0, 1 if beat % 12 == 11 else 0)
    stream.beat(7, 1, 0)
    assert stream.status & (1 << m.EVENT_TUSER_EARLY)
    assert len(stream.outputs) == 12 * 8
    assert stream.frame_count == 2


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
