"""Reference model of the pre-release Nihal-FTNR architecture."""

from bisect import bisect_right
from collections import deque, namedtuple

# Release words
# Release 1.1 has no REVISION register. Its entry is the 0 that the unmapped
# address reads. The sources are release 1.3, and the older entries are kept
# for the model checks only.
Release = namedtuple("Release", "pilot_words revision")
RELEASES = {
    "1.1": Release(pilot_words=(0x9E3779B9, 0x7F4A7C15), revision=0x00000000),
    "1.2": Release(pilot_words=(0x5A827999, 0x6ED9EBA1), revision=0x00000102),
    "1.3": Release(pilot_words=(0x5A827999, 0x6ED9EBA1), revision=0x00000103),
}
BASE_RELEASE = "1.3"
PILOT_WORDS = RELEASES[BASE_RELEASE].pilot_words
ID_VALUE = 0x46544E52
LATENCY_EDGES = 1560
WINDOW = 256
NEG = -(10 ** 9)
RELEASE_TO_REQUEST = 8
IDLE_SLOTS = 1024
CLEAR_WAIT = 24

# Register map
ADDR_CTRL = 0x000
ADDR_STATUS = 0x004
ADDR_STEP = 0x008
ADDR_TARGET = 0x020
ADDR_INIT_I = 0x040
ADDR_INIT_Q = 0x080
ADDR_SQTAB = 0x100
ADDR_TAP_I = 0x200
ADDR_TAP_Q = 0x240
ADDR_REVISION = 0x3F8
ADDR_ID = 0x3FC


def config_field(addr):
    """Return (name, index, width) of a configuration register, or None."""
    if addr == ADDR_STEP:
        return ("step", 0, 3)
    if ADDR_TARGET <= addr < ADDR_TARGET + 20:
        return ("target", (addr - ADDR_TARGET) >> 2, 5)
    if ADDR_INIT_I <= addr < ADDR_INIT_I + 48:
        return ("init_i", (addr - ADDR_INIT_I) >> 2, 10)
    if ADDR_INIT_Q <= addr < ADDR_INIT_Q + 48:
        return ("init_q", (addr - ADDR_INIT_Q) >> 2, 10)
    if ADDR_SQTAB <= addr < ADDR_SQTAB + 128:
        return ("sqtab", (addr - ADDR_SQTAB) >> 2, 14)
    return None


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def pilot_symbol(rail, index, pilot_words=PILOT_WORDS):
    return -1 if (pilot_words[rail] >> index) & 1 else 1


class Config:
    """Configuration as loaded into the core (signed values)."""

    __slots__ = ("step", "target", "init", "sqtab")

    def __init__(self, step=0, target=(0,) * 5, init_i=(0,) * 12, init_q=(0,) * 12, sqtab=(0,) * 32):
        self.step = step
        self.target = tuple(target)
        self.init = (tuple(init_i), tuple(init_q))
        self.sqtab = tuple(sqtab)

    def key(self):
        return (self.step, self.target, self.init, self.sqtab)


ZERO_CONFIG = Config()


# ---------------------------------------------------------------------------
# DETECTOR ARITHMETIC

SIGNS = [tuple(1 - 2 * ((a >> i) & 1) for i in range(5)) for a in range(32)]


def branch_metrics(products, sqtab):
    p0, p1, p2, p3, p4 = products
    return [(sqtab[a] - 2 * (x0 * p0 + x1 * p1 + x2 * p2 + x3 * p3 + x4 * p4)) >> 4
            for a, (x0, x1, x2, x3, x4) in enumerate(SIGNS)]


def merge(candidates, m):
    # candidates are (metric, index, state); ties go to the lower index
    candidates.sort()
    seen = set()
    survivors = []
    for metric, _, state in candidates:
        if state in seen:
            continue
        seen.add(state)
        survivors.append((state, metric))
        if len(survivors) == m:
            break
    return survivors


def forward_step(survivors, g, m):
    base = survivors[0][1]
    candidates = []
    for j, (state, metric) in enumerate(survivors):
        n = min(metric - base, 8191)
        a = state << 1
        candidates.append((n + g[a], 2 * j, a & 15))
        candidates.append((n + g[a | 1], 2 * j + 1, (a | 1) & 15))
    return merge(candidates, m)


def backward_step(survivors, g, m):
    base = survivors[0][1]
    candidates = []
    for j, (state, metric) in enumerate(survivors):
        n = min(metric - base, 8191)
        candidates.append((n + g[state], 2 * j, state >> 1))
        candidates.append((n + g[16 | state], 2 * j + 1, (16 | state) >> 1))
    return merge(candidates, m)


def stored_set(survivors, m):
    """Forward survivors as the combiner reads them back from the forward-metric word."""
    base = survivors[0][1]
    result = []
    for state, metric in survivors:
        n = metric - base
        if m == 4:
            used = min(n, 4095)
        elif m == 5:
            used = min(n >> 5, 255) << 5
        else:
            used = min(n >> 7, 63) << 7
        result.append((state, used))
    return tuple(result)


def stored_word(stored, m):
    width = {4: 16, 5: 12, 6: 10}[m]
    shift = {4: 0, 5: 5, 6: 7}[m]
    word = 0
    for r, (state, used) in enumerate(stored):
        word |= (state | ((used >> shift) << 4)) << (r * width)
    return word


def combine(forward, g, backward):
    base = backward[0][1]
    backward_metric = {state: min(metric - base, 8191) for state, metric in backward}
    best = [None, None]
    for state, f in forward:
        for b in (0, 1):
            a = (state << 1) | b
            v = backward_metric.get(a & 15)
            if v is None:
                continue
            path = f + g[a] + v
            if best[b] is None or path < best[b]:
                best[b] = path
    if best[0] is None and best[1] is None:
        return 0
    if best[1] is None:
        return 31
    if best[0] is None:
        return -31
    return max(-31, min(31, (best[1] - best[0]) >> 4))


# ---------------------------------------------------------------------------
# DATAPATH OF ONE CORE RESET SEGMENT

class SegmentResult:
    def __init__(self):
        self.llr = {}            # slot -> (sof, llr_i, llr_q)
        self.sat_y = []          # absolute clk edges
        self.sat_tap = []
        self.tap_edges = ([], [])
        self.tap_values = ([], [])
        self.errors = []
        self.y = ([], [])        # per slot, for the self-check


def run_datapath(seg, m, pilot_words=PILOT_WORDS):
    """Prefilter, product stage and both recursions of one segment."""
    result = SegmentResult()
    rel0 = seg.rel0
    slots = seg.slots
    n = len(slots)
    windows = (n + WINDOW - 1) // WINDOW
    total = windows * WINDOW
    loads = dict(seg.loads)

    # PREFILTER AND PRODUCTS
    config = ZERO_CONFIG
    bank = 0
    tables = [ZERO_CONFIG.sqtab, ZERO_CONFIG.sqtab]
    load_slots = [[NEG], [NEG]]   # load slots per bank, for the bank reuse check
    delay = [[0] * 12, [0] * 12]
    accum = [[0] * 12, [0] * 12]
    queue = [deque(), deque()]
    for rail in (0, 1):
        result.tap_edges[rail].append(rel0)
        result.tap_values[rail].append((0,) * 12)
    steps = [None] * total   # (sof, bank, g_i, g_q) for valid slots
    step_bank_load = [None] * total

    for s in range(n):
        valid, sof, sample_i, sample_q, pilot = slots[s]
        edge = rel0 + 2 * s + 2
        if s in loads:
            config = loads[s]
            bank ^= 1
            tables[bank] = config.sqtab
            load_slots[bank].append(s)
            for rail in (0, 1):
                accum[rail] = [tap << 8 for tap in config.init[rail]]
                queue[rail].clear()
                taps = tuple(config.init[rail])
                if taps != result.tap_values[rail][-1]:
                    result.tap_edges[rail].append(edge + 1)
                    result.tap_values[rail].append(taps)
        else:
            for rail in (0, 1):
                pending = queue[rail]
                changed = False
                while pending and pending[0][0] <= s - 4:
                    _, update = pending.popleft()
                    c = accum[rail]
                    for i in range(12):
                        value = c[i] + update[i]
                        if value > 131071 or value < -131072:
                            value = 131071 if value > 131071 else -131072
                            result.sat_tap.append(edge)
                        c[i] = value
                    changed = True
                if changed:
                    taps = tuple(x >> 8 for x in accum[rail])
                    if taps != result.tap_values[rail][-1]:
                        result.tap_edges[rail].append(edge)
                        result.tap_values[rail].append(taps)
        if not valid:
            continue
        products = []
        for rail, sample in ((0, sample_i), (1, sample_q)):
            dl = delay[rail]
            dl.insert(0, sample)
            dl.pop()
            c = accum[rail]
            acc = 0
            for i in range(12):
                acc += (c[i] >> 8) * dl[i]
            y = (acc + 128) >> 8
            if y > 127 or y < -127:
                y = 127 if y > 127 else -127
                result.sat_y.append(edge + 4 + rail)
            result.y[rail].append((s, y))
            if 4 <= pilot <= 31:
                h = config.target
                d = 2 * sum(h[i] * pilot_symbol(rail, pilot - i, pilot_words) for i in range(5))
                e = y - d
                if e:
                    sign = 1 if e > 0 else -1
                    step = config.step
                    queue[rail].append((s, [-sign * (x << step) for x in dl]))
            products.append(tuple(y * h for h in config.target))
        table = tables[bank]
        steps[s] = (sof, branch_metrics(products[0], table), branch_metrics(products[1], table))
        step_bank_load[s] = (bank, len(load_slots[bank]) - 1)

    # BANK REUSE CHECK
    for s in range(n):
        if steps[s] is None:
            continue
        b, version = step_bank_load[s]
        later = load_slots[b][version + 1:]
        if not later:
            continue
        base = s - s % WINDOW
        period = base // WINDOW + 2
        use_edge = 2 * (WINDOW * period + 255 - s % WINDOW) + 2 + 14
        if 2 * later[0] + 3 <= use_edge:
            result.errors.append("bank %d reloaded at slot %d while slot %d still needs it" % (b, later[0], s))

    # FORWARD RECURSION
    reset_set = tuple((j, 0) for j in range(m))
    forward_after = [None] * total
    survivors = [list(reset_set), list(reset_set)]
    stored = [reset_set, reset_set]
    for s in range(total):
        step = steps[s]
        if step is not None:
            for rail in (0, 1):
                survivors[rail] = forward_step(survivors[rail], step[1 + rail], m)
                stored[rail] = stored_set(survivors[rail], m)
        forward_after[s] = (stored[0], stored[1])

    # BACKWARD RECURSION AND COMBINER
    for w in range(windows):
        base = w * WINDOW
        seed = forward_after[base + 255]
        backward = [[(state, 0) for state, _ in seed[0]], [(state, 0) for state, _ in seed[1]]]
        for k in range(255, -1, -1):
            s = base + k
            step = steps[s]
            if step is None:
                continue
            before = forward_after[s - 1] if s > 0 else (reset_set, reset_set)
            llr = [combine(before[rail], step[1 + rail], backward[rail]) for rail in (0, 1)]
            result.llr[s] = (step[0], llr[0], llr[1])
            for rail in (0, 1):
                backward[rail] = backward_step(backward[rail], step[1 + rail], m)
    return result


# ---------------------------------------------------------------------------
# CONTROL AND FABRIC CO-SIMULATION

class Timing:
    """Crossing and event timing choices that the specification leaves open."""

    def __init__(self, core_sync=2, fabric_sync=2, ack_offset=6, reset_sync_flops=False,
                 status_shift=0, reset_core=None, reset_fabric=None, control_delay=0, hrst_lag=0):
        self.core_sync = core_sync
        self.fabric_sync = fabric_sync
        self.reset_core = core_sync if reset_core is None else reset_core
        self.reset_fabric = fabric_sync if reset_fabric is None else reset_fabric
        self.ack_offset = ack_offset
        self.reset_sync_flops = reset_sync_flops
        self.status_shift = status_shift
        self.control_delay = control_delay
        self.hrst_lag = hrst_lag


# The last variant covers two choices that the resets leave open: the
# handshake end of the core may take a registered copy of rst_n, and hrst_n may
# change later in its hclk cycle than the request, which is a register output,
# so the core sees it one clk edge later.
NOMINAL = Timing()
VARIANTS = (
    NOMINAL,
    Timing(3, 3, 9, True, 6),
    Timing(2, 3, 9, False, -6, reset_core=0, reset_fabric=0),
    Timing(3, 2, 6, True, -6, reset_core=1, reset_fabric=1),
    Timing(control_delay=1, hrst_lag=1),
)


class Segment:
    def __init__(self, rel0):
        self.rel0 = rel0          # absolute clk edge of core edge 0
        self.end = None           # first low edge after it
        self.slots = []           # (valid, sof, i, q, pilot)
        self.loads = []           # (slot, Config)
        self.load_checks = []     # (visible edge, slot, idle)
        self.eligible = []        # per slot: 0 none, 1 idle rule, 2 frame-start rule
        self.frames = []
        self.overruns = []
        self.clears = []          # capture edges whose CLEAR took effect


class Trace:
    def __init__(self):
        self.segments = []
        self.first_core_reset = None
        self.first_fabric_reset = None
        self.fabric_out = []      # per hclk edge: (hreadyout, hresp, read) where read is None or tuple
        self.pending = []         # per hclk edge: (APPLY_PENDING, SNAPSHOT_PENDING) after the edge
        self.copies = []          # hclk edges at which the fabric copies a snapshot
        self.captures = []        # clk edges at which the core captures a snapshot
        self.clear_edges = []     # clk edges at which a CLEAR takes effect
        self.errors = []


def cosim(core_in, fab_in, timing=NOMINAL, stop_hclk=None, debug=None, release=BASE_RELEASE):
    """Clock-edge simulation of the input stage, load control, handshakes and AHB slave."""
    nc = len(core_in)
    nh = len(fab_in)
    if stop_hclk is not None:
        nh = min(nh, stop_hclk)
        nc = min(nc, 4 * (nh + 1))
    trace = Trace()
    dc = timing.core_sync
    dfab = timing.fabric_sync

    # histories after each edge
    ack_hist = bytearray(nc)
    sack_hist = bytearray(nc)
    conf_hist = bytearray(nc)
    req_hist = bytearray(nh)
    sreq_hist = bytearray(nh)
    sclr_hist = bytearray(nh)
    cfg_hist = [None] * nh

    def from_fabric(hist, i):
        k = i - dc
        j = (k - 4) >> 2
        return hist[j] if j >= 0 else 0

    def hrst_pin(k):
        if k < 0:
            return 0
        return fab_in[min(k >> 2, len(fab_in) - 1)][0]

    # a reset synchronizer may assert at once, but it always releases through its flops
    def hrst_seen(i):
        i -= timing.hrst_lag
        return hrst_pin(i - dc) and hrst_pin(i - timing.reset_core)

    def from_core(hist, j, after=False):
        jj = j - dfab + (1 if after else 0)
        if timing.reset_sync_flops:
            for x in range(jj, j + (1 if after else 0)):
                if 0 <= x < len(fab_in) and not fab_in[x][0]:
                    return 0
        i = 4 * jj + 3
        if i < 0:
            return 0
        return hist[min(i, nc - 1)]

    def rst_pin(jj):
        i = 4 * jj + 4
        if i < 0:
            return 0
        return core_in[min(i, len(core_in) - 1)][0]

    def running_seen(j, after=False):
        extra = 1 if after else 0
        return rst_pin(j - dfab + extra) and rst_pin(j - timing.reset_fabric + extra)

    # FABRIC STATE
    regs = {"step": [0], "target": [0] * 5, "init_i": [0] * 12, "init_q": [0] * 12, "sqtab": [0] * 32}
    cfg_cache = [None]

    def current_config():
        if cfg_cache[0] is None:
            cfg_cache[0] = Config(
                regs["step"][0],
                [signed(v, 5) for v in regs["target"]],
                [signed(v, 10) for v in regs["init_i"]],
                [signed(v, 10) for v in regs["init_q"]],
                list(regs["sqtab"]))
        return cfg_cache[0]

    fab = {"modified": 1, "wanted": 0, "req": 0, "sreq": 0, "sclr": 0, "snap": None,
           "low": 0, "dp": None, "err": 0, "hready": 1}
    fabric_out = [(1, 0, None)] * (nh + 1)
    pending_hist = [(0, 0)] * nh

    # CORE STATE
    core = {"in_reset": True, "seg": None, "low": 0}
    captures_all = []   # (edge, segment index) in order

    def fabric_edge(j):
        line = fab_in[j]
        hrst_n, transfer, write, size, addr, wdata = line
        if not hrst_n:
            if trace.first_fabric_reset is None:
                trace.first_fabric_reset = j
            fab["low"] += 1
            if fab["low"] >= 3:
                for name in regs:
                    regs[name] = [0] * len(regs[name])
                cfg_cache[0] = None
            fab.update(modified=1, wanted=0, req=0, sreq=0, sclr=0, snap=None, dp=None, err=0, hready=1)
            fabric_out[j + 1] = (1, 0, None)
            req_hist[j] = 0
            sreq_hist[j] = 0
            sclr_hist[j] = 0
            cfg_hist[j] = current_config()
            pending_hist[j] = (0, 0)
            return
        fab["low"] = 0
        ack_s = from_core(ack_hist, j)
        sack_s = from_core(sack_hist, j)
        cfg_s = from_core(conf_hist, j)
        run_s = running_seen(j)
        wanted, req, sreq = fab["wanted"], fab["req"], fab["sreq"]
        modified = fab["modified"]
        pending = wanted or req or ack_s
        snap_pending = sreq or sack_s
        apply_set = False
        snap_set = None
        new_modified = modified

        # data phase of the previous transfer
        dp = fab["dp"]
        config_write = dp is not None and not dp[2] and dp[1] and config_field(dp[0]) is not None
        if dp is not None and not dp[2] and dp[1]:
            data = fab_in[j - 1][5]
            a = dp[0]
            if a == ADDR_CTRL:
                if data & 1 and not pending:
                    apply_set = True
                    new_modified = 0
                if data & 2 and run_s and not snap_pending:
                    snap_set = (data >> 2) & 1
            else:
                field = config_field(a)
                if field is not None:
                    name, index, width = field
                    regs[name][index] = data & ((1 << width) - 1)
                    cfg_cache[0] = None
                    new_modified = 1

        # automatic reload after a core reset
        if run_s and not cfg_s and not modified and not pending and not config_write:
            apply_set = True

        new_wanted = 1 if (wanted or apply_set) and not ack_s else 0
        if ack_s or not run_s:
            new_req = 0
        elif wanted:
            new_req = 1
        else:
            new_req = req
        new_sclr = fab["sclr"]
        if sreq and sack_s:
            fab["snap"] = snapshot_ref(j)
            trace.copies.append(j)
            new_sreq = 0
        elif not run_s:
            new_sreq = 0
        elif snap_set is not None:
            new_sreq = 1
            new_sclr = snap_set
        else:
            new_sreq = sreq
        fab.update(wanted=new_wanted, req=new_req, sreq=new_sreq, sclr=new_sclr, modified=new_modified)
        req_hist[j] = new_req
        sreq_hist[j] = new_sreq
        sclr_hist[j] = new_sclr
        cfg_hist[j] = current_config()
        ack_after = from_core(ack_hist, j, True)
        sack_after = from_core(sack_hist, j, True)
        apply_pending = 1 if (new_wanted or new_req or ack_after) else 0
        snap_pending_after = 1 if (new_sreq or sack_after) else 0
        pending_hist[j] = (apply_pending, snap_pending_after)
        if debug is not None:
            debug.append((j, new_wanted, new_req, ack_s, cfg_s, run_s, new_modified, apply_set))

        # address phase
        if fab["err"] == 1:
            if transfer:
                trace.errors.append("address phase at hclk edge %d while hreadyout is 0" % j)
            fab["err"] = 0
            fab["dp"] = None
            fabric_out[j + 1] = (1, 1, ("error",))
            return
        if transfer:
            error = size != 2 or (addr & 3) != 0
            if not error and write and config_field(addr) is not None and (pending or apply_set):
                error = True
            fab["dp"] = (addr, write, error)
            if error:
                fab["err"] = 1
                fabric_out[j + 1] = (0, 1, ("error",))
            elif write:
                fabric_out[j + 1] = (1, 0, None)
            else:
                fabric_out[j + 1] = (1, 0, read_value(j, addr, apply_pending, snap_pending_after))
        else:
            fab["dp"] = None
            fabric_out[j + 1] = (1, 0, None)

    def snapshot_ref(j):
        limit = 4 * j + 3
        ref = None
        for edge, seg_index, clear in reversed(captures_all):
            if edge <= limit:
                ref = (edge, seg_index)
                break
        return ref

    def read_value(j, addr, apply_pending, snap_pending):
        if addr == ADDR_STATUS:
            value = apply_pending | (snap_pending << 1) | (fab["modified"] << 2)
            value |= from_core(conf_hist, j, True) << 3
            value |= running_seen(j, True) << 4
            return ("status", value, fab["snap"])
        if addr == ADDR_ID:
            return ("value", ID_VALUE)
        if addr == ADDR_REVISION:
            return ("value", RELEASES[release].revision)
        field = config_field(addr)
        if field is not None:
            name, index, _ = field
            return ("value", regs[name][index])
        if ADDR_TAP_I <= addr < ADDR_TAP_I + 48:
            return ("tap", 0, (addr - ADDR_TAP_I) >> 2, fab["snap"])
        if ADDR_TAP_Q <= addr < ADDR_TAP_Q + 48:
            return ("tap", 1, (addr - ADDR_TAP_Q) >> 2, fab["snap"])
        return ("value", 0)

    # per segment core variables
    st = {}

    def core_reset_state():
        st.update(prev_valid=0, pair=None, pilot=32, bank=0, last_valid=NEG, last_bank=[NEG, NEG],
                  ack=0, ack_at=None, load_done=0, conf=0, sack=0, visible=None, conf_at=None,
                  req_low_seen=0, sreq_low_seen=0, clear_at=None, copy=None)

    core_reset_state()

    for i in range(nc):
        if i >= 4 and (i & 3) == 0:
            j = (i >> 2) - 1
            if j < nh:
                fabric_edge(j)
        rst_n, valid, sof, sample_i, sample_q = core_in[i]
        # The handshake end of the core may take a registered copy of the
        # reset, so it can go on for control_delay edges into a reset. No
        # pair enters and nothing loads in them.
        control_only = False
        if not rst_n:
            if trace.first_core_reset is None:
                trace.first_core_reset = i
            if not core["in_reset"]:
                core["seg"].end = i
                core["low"] = 0
            core["in_reset"] = True
            core["low"] += 1
            if core["seg"] is None or core["low"] > timing.control_delay:
                core_reset_state()
                continue
            control_only = True
        elif core["in_reset"]:
            core["in_reset"] = False
            seg = Segment(i)
            trace.segments.append(seg)
            core["seg"] = seg
        seg = core["seg"]
        rel = i - seg.rel0
        req_seen = from_fabric(req_hist, i)
        if not req_seen and not control_only:
            st["req_low_seen"] = 1
        waiting = (req_seen and not st["ack"] and not st["load_done"] and st["req_low_seen"]
                   and hrst_seen(i) and not control_only)
        if not waiting:
            st["visible"] = None
        elif st["visible"] is None:
            st["visible"] = i

        # slot boundary
        if rel >= 2 and not rel & 1 and not control_only:
            s = (rel >> 1) - 1
            pair = st["pair"]
            if pair is not None and pair[0] == s:
                slot_valid, slot_sof, slot_i, slot_q = 1, pair[1], pair[2], pair[3]
            else:
                slot_valid, slot_sof, slot_i, slot_q = 0, 0, 0, 0
            st["pair"] = None
            pilot = 32
            if slot_valid:
                pilot = 0 if slot_sof else min(st["pilot"] + 1, 32)
                st["pilot"] = pilot
                if slot_sof:
                    seg.frames.append(i)
            seg.slots.append((slot_valid, slot_sof, slot_i, slot_q, pilot))

            # load rules
            q = s >> 8
            low = WINDOW * (q - 2) if (s & 255) >= 16 else WINDOW * (q - 3)
            other = st["bank"] ^ 1
            frame_ok = slot_valid and slot_sof and st["last_bank"][other] < low
            idle_ok = st["last_valid"] < s - IDLE_SLOTS
            seg.eligible.append(1 if idle_ok else (2 if frame_ok else 0))
            if waiting and (frame_ok or idle_ok):
                config = cfg_hist[(i - 4) >> 2] if i >= 4 else ZERO_CONFIG
                seg.loads.append((s, config))
                seg.load_checks.append((st["visible"], s, bool(idle_ok)))
                st["bank"] = other
                st["load_done"] = 1
                st["ack_at"] = i + timing.ack_offset
                st["conf_at"] = i + 1
            if slot_valid:
                st["last_valid"] = s
                st["last_bank"][st["bank"]] = s

        # input stage
        if valid and not control_only:
            if st["prev_valid"]:
                seg.overruns.append(i + 1)
            else:
                st["pair"] = (rel >> 1, sof, sample_i, sample_q)
        st["prev_valid"] = valid

        # apply handshake
        if st["conf_at"] == i:
            st["conf"] = 1
            st["conf_at"] = None
        if st["ack_at"] == i:
            st["ack"] = 1
            st["ack_at"] = None
        elif st["ack"] and (not req_seen or not hrst_seen(i)):
            st["ack"] = 0
            st["load_done"] = 0

        # snapshot handshake
        # A request still high from before the last core reset is stale, as for APPLY.
        sreq_seen = from_fabric(sreq_hist, i)
        if not sreq_seen:
            st["sreq_low_seen"] = 1

        # CLEAR after the copy
        # The request falling with the fabric running counts as the copy. The
        # clear then waits CLEAR_WAIT cycles, or for the next capture, and is
        # dropped if the fabric is seen in reset at any edge up to it, because
        # that reset can discard the copy before software has read it.
        copy = st["copy"]
        if copy is not None:
            if not hrst_seen(i):
                st["copy"] = None
            elif i == copy[1] + CLEAR_WAIT + 1:
                seg.clears.append(copy[0])
                trace.clear_edges.append(i)
                st["copy"] = None
        if st["sack"]:
            if not sreq_seen:
                st["sack"] = 0
                if st["clear_at"] is not None and hrst_seen(i):
                    st["copy"] = (st["clear_at"], i)
        elif sreq_seen and st["sreq_low_seen"] and hrst_seen(i):
            if st["copy"] is not None:
                seg.clears.append(st["copy"][0])
                trace.clear_edges.append(i)
                st["copy"] = None
            clear = from_fabric(sclr_hist, i)
            captures_all.append((i, len(trace.segments) - 1, clear))
            trace.captures.append(i)
            st["sack"] = 1
            st["clear_at"] = i if clear else None

        ack_hist[i] = st["ack"]
        sack_hist[i] = st["sack"]
        conf_hist[i] = st["conf"]

    if core["seg"] is not None and core["seg"].end is None:
        core["seg"].end = nc
    trace.fabric_out = fabric_out[:nh]
    trace.pending = pending_hist
    trace.nc = nc
    trace.nh = nh
    return trace


def check_load_margins(trace, margin=20):
    """Every load must land on the same slot, or on an empty pipeline, whatever the synchronizer delay."""
    errors = []
    for seg in trace.segments:
        for visible, s, idle in seg.load_checks:
            if visible is None:
                continue
            edge = seg.rel0 + 2 * s + 2

            def slots_between(low, high):
                first = max(0, (low - seg.rel0 - 2 + 1) // 2)
                last = min(len(seg.slots) - 1, (high - seg.rel0 - 2) // 2)
                return range(first, last + 1)

            if idle:
                around = slots_between(visible - margin, max(edge, visible + margin) + 4)
                if not any(seg.slots[x][0] for x in around):
                    continue
            if edge < visible + margin:
                errors.append("load at slot %d only %d edges after the request" % (s, edge - visible))
                continue
            # the fabric needs three hclk cycles to see a release and raise a request
            for x in slots_between(max(visible - margin, seg.rel0 + RELEASE_TO_REQUEST), visible - 1):
                if seg.eligible[x]:
                    errors.append("slot %d eligible just before the request of the load at %d" % (x, s))
                    break
    return errors


# ---------------------------------------------------------------------------
# STATUS LOOKUP

# The capture edge of the RTL may differ from every timing variant by a few
# edges, so any status or tap bit that changes within this many clk edges of a
# possible capture (or of the clear before it) is left unchecked.
CAPTURE_SPREAD = 20


def any_between(events, low, high):
    """True when a sorted event list has an edge in (low, high]."""
    return bisect_right(events, high) > bisect_right(events, low)


def status_values(trace, results, ref, shift, spread=CAPTURE_SPREAD):
    """Every (status, taps I, taps Q) that the snapshot ref can have captured."""
    if ref is None:
        return {(0, (0,) * 12, (0,) * 12)}
    edge, seg_index = ref
    seg = trace.segments[seg_index]
    res = results[seg_index]
    clears = [seg.rel0 - 1]
    for cap_edge in seg.clears:
        if cap_edge < edge:
            clears = [cap_edge + shift + d for d in range(-spread, spread + 1)]
    captures = [edge + shift + d for d in range(-spread, spread + 1)]
    flag_options = [0]
    for bit, events in ((8, seg.overruns), (9, res.sat_y), (10, res.sat_tap)):
        events = sorted(events)
        seen = {any_between(events, low, high) for low in clears for high in captures}
        flag_options = [word | (int(v) << bit) for word in flag_options for v in seen]
    values = set()
    for at in captures:
        frames = bisect_right(seg.frames, at) & 0xFFFF
        taps = []
        for rail in (0, 1):
            index = bisect_right(res.tap_edges[rail], at) - 1
            taps.append(res.tap_values[rail][max(index, 0)])
        for flags in flag_options:
            values.add((flags | (frames << 16), taps[0], taps[1]))
    return values


def resolve_read(trace, results, read, shift):
    """Every value that a read can return, or None for an ERROR."""
    kind = read[0]
    if kind == "value":
        return {read[1]}
    if kind == "error":
        return None
    options = status_values(trace, results, read[-1], shift)
    if kind == "status":
        return {read[1] | status for status, _, _ in options}
    _, rail, index, _ = read
    return {(taps_i, taps_q)[rail][index] & 0x3FF for _, taps_i, taps_q in options}


# ---------------------------------------------------------------------------
# PORT OUTPUTS

def core_outputs(trace, results, nc):
    """Values sampled at each clk edge: (check, valid, sof, llr_i, llr_q)."""
    out = [(0, 0, 0, 0, 0)] * nc
    first = trace.first_core_reset
    if first is None:
        return out
    out = [(0, 0, 0, 0, 0)] * (first + 1) + [(1, 0, 0, 0, 0)] * (nc - first - 1)
    for seg, res in zip(trace.segments, results):
        for s, (sof, llr_i, llr_q) in res.llr.items():
            edge = seg.rel0 + 2 * s + LATENCY_EDGES
            if edge <= seg.end and edge < nc:
                out[edge] = (1, 1, sof, llr_i, llr_q)
    return out


def run(core_in, fab_in, m=4, variants=VARIANTS, release=BASE_RELEASE):
    """Run every timing variant and merge them into expected outputs with masks."""
    traces = []
    results_by_key = {}
    all_results = []
    errors = []
    for timing in variants:
        trace = cosim(core_in, fab_in, timing, release=release)
        errors += trace.errors
        errors += check_load_margins(trace)
        results = []
        for seg in trace.segments:
            key = (seg.rel0, len(seg.slots), tuple(seg.slots),
                   tuple((s, c.key()) for s, c in seg.loads))
            if key not in results_by_key:
                res = run_datapath(seg, m, RELEASES[release].pilot_words)
                errors += res.errors
                results_by_key[key] = res
            results.append(results_by_key[key])
        traces.append(trace)
        all_results.append(results)

    nc = len(core_in)
    core = core_outputs(traces[0], all_results[0], nc)
    for trace, results in zip(traces[1:], all_results[1:]):
        other = core_outputs(trace, results, nc)
        if other != core:
            diff = next(i for i in range(nc) if other[i] != core[i])
            errors.append("core outputs depend on crossing timing (first at clk edge %d)" % diff)
            break

    nh = len(fab_in)
    fabric = []
    first = traces[0].first_fabric_reset
    for j in range(nh):
        responses = set()
        values = []
        for trace, results, timing in zip(traces, all_results, variants):
            hreadyout, hresp, read = trace.fabric_out[j]
            responses.add((hreadyout, hresp))
            if read is None:
                values.append({0})
            else:
                values.append(resolve_read(trace, results, read, timing.status_shift))
        check = first is not None and j > first
        if len(responses) != 1:
            if check:
                errors.append("AHB response depends on crossing timing at hclk edge %d" % j)
            check = False
        hreadyout, hresp = next(iter(responses))
        if not check or any(v is None for v in values):
            fabric.append((int(check), hreadyout, hresp, 0, 0))
            continue
        values = sorted(set().union(*values))
        mask = 0xFFFFFFFF
        for v in values[1:]:
            mask &= ~(v ^ values[0])
        fabric.append((int(check), hreadyout, hresp, values[0] & mask, mask & 0xFFFFFFFF))
    return core, fabric, traces, all_results, errors
