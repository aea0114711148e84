#!/usr/bin/env python3
"""Shares of the workload's pixels that the model takes below EDGE_THRESHOLD and
passes unchanged, over the frames of the locked workload case."""

import filecmp
import os
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases  # noqa: E402
from gen_cases import m  # noqa: E402

LOCKED = os.path.join(gen_cases.ROOT, 'tests', 'cases', 'workload')


def regenerate(locked):
    """The workload case, after a check that it equals the locked files."""
    case = gen_cases.case_workload()
    with tempfile.TemporaryDirectory() as folder:
        case.write_files(folder)
        for name in ('input.hex', 'output.hex', 'script.hex'):
            if not filecmp.cmp(os.path.join(folder, 'workload', name), os.path.join(locked, name), shallow=False):
                raise SystemExit(f'the generated workload case differs from the locked {name}')
    return case


def frame_pixels(case, frame):
    width, height = frame.cfg.width, frame.cfg.height
    beats = [case.inputs[index][0] for index in frame.indices]
    if len(beats) != width // 2 * height:
        raise SystemExit(f'frame at beat {frame.base}: {len(beats)} beats for {width}x{height}')
    pixels = [value for tdata in beats for value in m.unpack(tdata)]
    return [pixels[row * width:(row + 1) * width] for row in range(height)]


def main():
    case = regenerate(sys.argv[1] if len(sys.argv) > 1 else LOCKED)
    total = below_edge = bypassed = unchanged = 0
    for frame in case.frames:
        cfg = frame.cfg
        picture = frame_pixels(case, frame)
        for y in range(cfg.height):
            for x in range(cfg.width):
                trace = m.pixel_trace(m.Window(picture, x, y, cfg.width, cfg.height), cfg)
                total += 1
                below_edge += trace['edge'] < cfg.edge_threshold
                bypassed += trace['bypass']
                unchanged += trace['out'] == picture[y][x]
    if total == 0:
        raise SystemExit('no pixels in the workload case')

    thresholds = {(frame.cfg.edge_threshold, frame.cfg.contrast_threshold) for frame in case.frames}
    print(f'workload: {len(case.frames)} frames, {total} pixels, (EDGE_THRESHOLD, CONTRAST_THRESHOLD) {sorted(thresholds)}')
    print(f'below EDGE_THRESHOLD      {below_edge:6d}  {100 * below_edge / total:5.1f} %')
    print(f'bypassed (any reason)     {bypassed:6d}  {100 * bypassed / total:5.1f} %')
    print(f'passed unchanged          {unchanged:6d}  {100 * unchanged / total:5.1f} %')


if __name__ == '__main__':
    main()
