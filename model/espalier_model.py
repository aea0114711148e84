import math

RADIUS = 2
MAX_WIDTH = 1920
MIN_WIDTH = 24
MIN_HEIGHT = 8
MAX_HEIGHT = 2047

EVENT_TUSER_MISSING = 0
EVENT_TUSER_EARLY = 1
EVENT_TLAST_EARLY = 2
EVENT_TLAST_LATE = 3


class Config:
    def __init__(self, width=1920, height=1080, margin=0, edge_threshold=0,
                 contrast_threshold=0, ratio=None, bypass=False):
        self.width = width
        self.height = height
        self.margin = margin
        self.edge_threshold = edge_threshold
        self.contrast_threshold = contrast_threshold
        self.ratio = list(ratio) if ratio is not None else [1024] * 64
        self.bypass = bypass

    def copy(self):
        return Config(self.width, self.height, self.margin, self.edge_threshold,
                      self.contrast_threshold, self.ratio, self.bypass)

    def geometry_valid(self):
        width_ok = MIN_WIDTH <= self.width <= MAX_WIDTH and self.width % 6 == 0
        height_ok = MIN_HEIGHT <= self.height <= MAX_HEIGHT
        return width_ok and height_ok


def sat(value, low, high):
    return max(low, min(high, value))


# offset table

def sector_offsets(sector, radius=RADIUS):
    angle = sector * math.pi / 8
    cos_t = math.cos(angle)
    sin_t = math.sin(angle)
    offsets = []
    for d in range(1, radius + 1):
        if abs(cos_t) >= abs(sin_t) - 1e-12:
            dc = d * (1 if cos_t > 0 else -1)
            dr = round_nearest(d * sin_t / abs(cos_t))
        else:
            dr = d * (1 if sin_t > 0 else -1)
            dc = round_nearest(d * cos_t / abs(sin_t))
        offsets.append((dr, dc))
    return offsets


def round_nearest(value):
    # no sample falls on a half, so the direction of ties does not matter
    if value >= 0:
        return int(math.floor(value + 0.5))
    return -int(math.floor(-value + 0.5))


def offset_table(radius=RADIUS):
    return [sector_offsets(s, radius) for s in range(16)]


# reciprocal table

def recip_entry(index):
    middle = 4112 + 32 * index
    return (2 ** 25 + middle) // (2 * middle)


RECIP_TABLE = [recip_entry(i) for i in range(128)]

SPACING = [256, 300, 512, 300]


# width index scale

def width_shift(radius=RADIUS):
    # smallest shift that keeps the axis variance bound, 256 (2 radius - 1)^2 in v8, within the table
    return (4 * (2 * radius - 1) ** 2 - 1).bit_length()


# sobel and sector

def sector_of(gx, gy):
    ax = abs(gx)
    ay = abs(gy)
    a = 0
    for k in (51, 171, 383, 1287):
        if 256 * ay > k * ax:
            a += 1
    if gx >= 0 and gy >= 0:
        return a
    if gx < 0 and gy >= 0:
        return 8 - a
    if gx < 0 and gy < 0:
        return 8 + a
    return (16 - a) % 16


class Window:
    def __init__(self, frame, x, y, width, height, radius=RADIUS):
        self.frame = frame
        self.x = x
        self.y = y
        self.up = min(radius, y)
        self.down = min(radius, height - 1 - y)
        self.left = min(radius, x)
        self.right = min(radius, width - 1 - x)

    def pixel(self, dr, dc):
        row = self.y + sat(dr, -self.up, self.down)
        col = self.x + sat(dc, -self.left, self.right)
        return self.frame[row][col]


def pixel_trace(window, cfg, radius=RADIUS):
    p = window.pixel
    sx = (p(-1, 1) + 2 * p(0, 1) + p(1, 1)) - (p(-1, -1) + 2 * p(0, -1) + p(1, -1))
    sy = (p(1, -1) + 2 * p(1, 0) + p(1, 1)) - (p(-1, -1) + 2 * p(-1, 0) + p(-1, 1))
    gx = sx >> 1
    gy = sy >> 1
    neighbourhood = [p(dr, dc) for dr in (-1, 0, 1) for dc in (-1, 0, 1)]
    mn = min(neighbourhood)
    mx = max(neighbourhood)
    edge = abs(gx) + abs(gy)
    sector = sector_of(gx, gy)

    offsets = sector_offsets(sector, radius)
    samples = {0: p(0, 0)}
    for d in range(1, radius + 1):
        dr, dc = offsets[d - 1]
        samples[d] = p(dr, dc)
        samples[-d] = p(-dr, -dc)

    ks = list(range(-radius, radius))
    g = {k: samples[k + 1] - samples[k] for k in ks}
    keep = {}
    for k in range(0, radius):
        keep[k] = g[k] > 0 and (k == 0 or keep[k - 1])
    for k in range(-1, -radius - 1, -1):
        keep[k] = g[k] > 0 and (k == -1 or keep[k + 1])
    h = {k: g[k] if keep[k] else 0 for k in ks}
    m0 = sum(h[k] for k in ks)
    m1 = sum(h[k] * (2 * k + 1) for k in ks)
    m2 = sum(h[k] * (2 * k + 1) ** 2 for k in ks)

    trace = dict(gx=gx, gy=gy, mn=mn, mx=mx, edge=edge, sector=sector,
                 samples=samples, g=g, keep=keep, m0=m0, m1=m1, m2=m2)

    # MODE.BYPASS passes every pixel of the frame, whatever the table, thresholds and margin
    bypass = cfg.bypass or edge < cfg.edge_threshold or m0 == 0 or m0 < cfg.contrast_threshold
    trace['bypass'] = bypass
    if bypass:
        trace['out'] = samples[0]
        return trace

    width = profile_width(m0, m1, m2, sector, radius)
    trace.update(width)
    c8 = width['c8']
    idx = width['idx']
    ci = sat((c8 + 256) >> 9, -radius, radius)
    ratio = cfg.ratio[idx]

    gs = {}
    for k in ks:
        if keep[k]:
            gs[k] = sat((g[k] * ratio + 512) >> 10, -2048, 2047)
        else:
            gs[k] = g[k]
    if ci <= 0:
        acc = samples[ci] + sum(gs[k] for k in range(ci, 0))
    else:
        acc = samples[ci] - sum(gs[k] for k in range(0, ci))
    out = sat(sat(acc, mn - cfg.margin, mx + cfg.margin), 0, 1023)

    trace.update(ci=ci, ratio=ratio, gs=gs, acc=acc, out=out)
    return trace


def profile_width(m0, m1, m2, sector, radius=RADIUS):
    top = m0.bit_length() - 1
    shift = 12 - top
    normal = m0 << shift
    index = (normal >> 5) & 127
    recip = RECIP_TABLE[index]
    c8 = (m1 * recip * (1 << shift)) >> 16
    e8 = (m2 * recip * (1 << shift)) >> 16
    v8 = max(0, e8 - ((c8 * c8) >> 8))
    vs = (v8 * SPACING[sector % 4]) >> 8
    idx = min(63, vs >> width_shift(radius))
    return dict(recip=recip, shift=shift, c8=c8, e8=e8, v8=v8, vs=vs, idx=idx)


def sharpen_frame(frame, cfg, radius=RADIUS):
    height = len(frame)
    width = len(frame[0])
    result = []
    for y in range(height):
        row = []
        for x in range(width):
            row.append(pixel_trace(Window(frame, x, y, width, height, radius), cfg, radius)['out'])
        result.append(row)
    return result


# stream behaviour

def pack(even, odd):
    return (odd << 10) | even


def unpack(tdata):
    return tdata & 0x3FF, (tdata >> 10) & 0x3FF


class Stream:
    """Beat-level behaviour of the block between its video ports.

    Output beats are listed in order; timing is left to the RTL.
    """

    def __init__(self, radius=RADIUS):
        self.radius = radius
        self.status = 0
        self.frame_count = 0
        self.outputs = []
        self.pending = None
        self.reset()

    def reset(self):
        self.active = Config()
        self.in_frame = False
        self.frame_cfg = None
        self.beats = []
        self.last_tdata = 0

    def commit(self, cfg):
        """A commit request that is pending when the next frame starts."""
        if not cfg.geometry_valid():
            self.status |= 1 << 4
            return False
        self.pending = cfg.copy()
        return True

    def _start_frame(self):
        if self.pending is not None:
            self.active = self.pending
            self.pending = None
        self.frame_cfg = self.active.copy()
        self.in_frame = True
        self.beats = []
        self.frame_count = (self.frame_count + 1) & 0xFFFF

    def _beats_per_frame(self):
        return self.frame_cfg.width // 2 * self.frame_cfg.height

    def _finish_frame(self):
        cfg = self.frame_cfg
        beats_per_line = cfg.width // 2
        frame = []
        for line in range(cfg.height):
            row = []
            for beat in self.beats[line * beats_per_line:(line + 1) * beats_per_line]:
                row.extend(unpack(beat))
            frame.append(row)
        result = sharpen_frame(frame, cfg, self.radius)
        for line in range(cfg.height):
            for beat in range(beats_per_line):
                tdata = pack(result[line][2 * beat], result[line][2 * beat + 1])
                tuser = 1 if line == 0 and beat == 0 else 0
                tlast = 1 if beat == beats_per_line - 1 else 0
                self.outputs.append((tdata, tuser, tlast))
        self.in_frame = False

    def _take(self, tdata, tlast):
        beats_per_line = self.frame_cfg.width // 2
        position = len(self.beats) % beats_per_line
        line_end = position == beats_per_line - 1
        if tlast and not line_end:
            self.status |= 1 << EVENT_TLAST_EARLY
        if line_end and not tlast:
            self.status |= 1 << EVENT_TLAST_LATE
        self.beats.append(tdata)
        self.last_tdata = tdata
        if len(self.beats) == self._beats_per_frame():
            self._finish_frame()

    def beat(self, tdata, tuser, tlast):
        if not self.in_frame:
            if not tuser:
                self.status |= 1 << EVENT_TUSER_MISSING
                return
            self._start_frame()
            self._take(tdata, tlast)
            return
        if tuser and len(self.beats) > 0:
            self.status |= 1 << EVENT_TUSER_EARLY
            while self.in_frame:
                self.beats.append(self.last_tdata)
                if len(self.beats) == self._beats_per_frame():
                    self._finish_frame()
            self._start_frame()
            self._take(tdata, tlast)
            return
        self._take(tdata, tlast)
