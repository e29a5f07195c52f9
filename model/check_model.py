import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import ftnr_model as fm  # noqa: E402
import gen_cases as gc  # noqa: E402

MAX_BER = 0.03


def accepted_edges(core_in):
    """Edges of the pairs that the core keeps, per reset segment."""
    edges = []
    in_reset = True
    previous = 0
    release = None
    for i, (rst_n, valid, _, _, _) in enumerate(core_in):
        if not rst_n:
            in_reset = True
            previous = 0
            continue
        if in_reset:
            release = i
            in_reset = False
        if valid and not previous:
            edges.append((release, i))
        previous = valid
    return edges


def latency_errors(core_in, core_out):
    """Every kept pair must come out 1,559 (odd edge) or 1,560 (even edge) cycles later."""
    outputs = [i for i, x in enumerate(core_out) if x[1]]
    errors = []
    position = 0
    for release, edge in accepted_edges(core_in):
        expected = edge + (1559 if (edge - release) & 1 else 1560)
        if expected >= len(core_out):
            continue
        while position < len(outputs) and outputs[position] < expected:
            errors.append("LLR at edge %d has no pair" % outputs[position])
            position += 1
        if position < len(outputs) and outputs[position] == expected:
            position += 1
        elif not any(release < r <= expected and not core_in[r][0] for r in range(edge, expected + 1)):
            errors.append("pair at edge %d gives no LLR at edge %d" % (edge, expected))
    return errors[:5]


def ber(case, core_out):
    bit_errors, total = gc.hard_decision_errors(case, core_out)
    return bit_errors / max(total, 1), bit_errors, total


def loads(case):
    core_in, fab_in = case.stimulus()
    trace = fm.cosim(core_in, fab_in)
    return [[s for s, _ in seg.loads] for seg in trace.segments], trace


def read_case(name, top=gc.CASES_DIR):
    folder = os.path.join(top, name)
    with open(os.path.join(folder, "core_in.hex")) as handle:
        rst_n = [int(line, 16) >> 18 & 1 for line in handle]
    with open(os.path.join(folder, "fab_in.hex")) as handle:
        fab = [int(line, 16) for line in handle]
    return rst_n, fab


def command_edges(fab, command):
    """Address phases of the CTRL writes that set a bit of command."""
    return [j for j, word in enumerate(fab) if word >> 50 & 7 == 7 and word >> 32 & 0xFFF == fm.ADDR_CTRL
            and word & command]


def reset_positions(rst_n, fab, edges, window):
    """Reset starts after each of the hclk edges, as (kind, hclk edges after it, clk phase, length)."""
    hrst_n = [word >> 52 & 1 for word in fab]
    starts = []
    for j in range(1, len(hrst_n)):
        if hrst_n[j - 1] and not hrst_n[j]:
            length = next(x for x in range(j, len(hrst_n) + 1) if x == len(hrst_n) or hrst_n[x]) - j
            starts.append(("fabric", j, 0, length))
    for i in range(1, len(rst_n)):
        if rst_n[i - 1] and not rst_n[i]:
            length = next(x for x in range(i, len(rst_n) + 1) if x == len(rst_n) or rst_n[x]) - i
            starts.append(("core", (i - 4) >> 2, (i - 4) & 3, length))
    found = []
    for edge in edges:
        for kind, j, phase, length in starts:
            if 0 < j - edge <= window:
                found.append((kind, j - edge, phase, length))
    return sorted(found)


def revision_reads(fab_in, fab_out):
    """Data of every checked word read of REVISION, or None where the read is not checked in full."""
    words = []
    for j, line in enumerate(fab_in[:-1]):
        _, transfer, write, size, addr, _ = line
        if transfer and not write and size == 2 and addr == fm.ADDR_REVISION:
            check, _, hresp, data, mask = fab_out[j + 1]
            words.append(data if check and not hresp and mask == 0xFFFFFFFF else None)
    return words


def main():
    failures = []

    def expect(condition, message):
        print("%s  %s" % ("PASS" if condition else "FAIL", message))
        if not condition:
            failures.append(message)

    # DETECTOR ON THE WORKLOAD OF EACH RELEASE
    for release in sorted(fm.RELEASES):
        pilot_words = fm.RELEASES[release].pilot_words
        workload = gc.case_workload(release)
        core_in, fab_in, core_out, fab_out, traces, results, errors = workload.build()
        expect(not errors, "release %s: workload builds without model errors" % release)
        rate, bit_errors, total = ber(workload, core_out)
        expect(0 < total and rate < MAX_BER, "release %s: workload hard-decision BER %.4f (%d of %d bits)"
               % (release, rate, bit_errors, total))
        bits = [workload.sent[e] for e in sorted(workload.sent)]
        expect(all(bits[n][rail] == pilot_words[rail] >> n & 1 for n in range(32) for rail in (0, 1)),
               "release %s: the first frame opens with pilot words %08X and %08X" % ((release,) + pilot_words))

        # wrong input must fail
        shifted = [core_out[-1]] + core_out[:-1]
        expect(latency_errors(core_in, shifted) != [], "release %s: latency check rejects outputs one edge late"
               % release)
        workload.sent = dict(zip(sorted(workload.sent), bits[1:] + bits[:1]))
        wrong_rate, _, _ = ber(workload, core_out)
        expect(wrong_rate > 0.2, "release %s: BER check rejects bits shifted by one symbol (BER %.3f)"
               % (release, wrong_rate))
        for other in sorted(fm.RELEASES):
            if fm.RELEASES[other].pilot_words != pilot_words:
                changed = fm.run(core_in, fab_in, variants=(fm.NOMINAL,), release=other)[0] != core_out
                expect(changed, "release %s: LLRs change when the model adapts on the pilot words of release %s"
                       % (release, other))

    # LATENCY OF EVERY LLR
    for builder in (gc.case_workload, gc.case_gaps, gc.case_core_reset):
        case = builder()
        core_in, fab_in, core_out, _, _, _, errors = case.build()
        problems = latency_errors(core_in, core_out)
        expect(not problems and not errors, "%s: every kept pair has its LLR at the fixed latency %s"
               % (case.name, problems[:1]))

    # LOAD RULE ON HAND-MADE SEQUENCES
    boundary_loads, _ = loads(gc.case_boundary())
    expect(boundary_loads == [[130, 511, 1280]],
           "boundary: loads at slots 511 (step 255) and 1280 (step 0), none at 1027 %s" % boundary_loads)
    idle_loads, trace = loads(gc.case_apply_idle())
    seg = trace.segments[0]
    last_valid = max(s for s, x in enumerate(seg.slots[:idle_loads[0][1]]) if x[0])
    expect(idle_loads[0][1] == last_valid + 1025,
           "apply_idle: idle load 1,025 slots after the last pair (%d, last pair %d)" % (idle_loads[0][1], last_valid))
    valid = [s for s, x in enumerate(seg.slots) if x[0]]
    after = [(s, s - previous - 1) for previous, s in zip(valid, valid[1:]) if s - previous > 1]
    expect([gap for _, gap in after[-2:]] == [1023, 1024] and idle_loads[0][1:] == [after[-1][0]],
           "apply_idle: no load at the pair after 1,023 empty slots, a load at the pair after 1,024 %s %s"
           % (after[-2:], idle_loads[0]))
    core_in, fab_in = gc.case_apply_idle().stimulus()
    reference = fm.run(core_in, fab_in)[0]
    for threshold in (896, 1023, 1025):
        fm.IDLE_SLOTS = threshold
        changed = fm.run(core_in, fab_in)[0] != reference
        fm.IDLE_SLOTS = 1024
        expect(changed, "apply_idle: LLRs change when the idle rule counts %d empty slots" % threshold)

    case = gc.Case("load_rule", 3000, 5)
    gc.start(case)
    case.write_config(6, gc.make_config())
    case.apply(68)
    for s in range(200, 1100):
        case.pair(24 + 2 * s + 1, 1 if s in (220, 300, 530, 790, 1030, 1050) else 0)
    case.write(150, fm.ADDR_CTRL, 1)
    case.write(200, fm.ADDR_CTRL, 1)
    hand_loads, _ = loads(case)
    expect(len(hand_loads) == 1 and hand_loads[0][1:] == [300, 1050],
           "frame-start loads wait for a free bank and the first-16-slots rule %s" % hand_loads)

    # REGISTER READ-BACK
    ahb = gc.case_ahb()
    core_in, fab_in, _, fab_out, _, _, errors = ahb.build()
    seen = {addr: set() for addr in gc.CONFIG_ADDRESSES}
    for j, line in enumerate(fab_in[:-1]):
        _, transfer, write, _, addr, _ = line
        check, _, _, data, mask = fab_out[j + 1]
        if transfer and not write and addr in seen and check and mask == 0xFFFFFFFF:
            seen[addr].add(data)
    width = {addr: fm.config_field(addr)[2] for addr in seen}
    missing = [hex(addr) for addr in seen
               if not {0x2AAAAAAA & ((1 << width[addr]) - 1), 0x15555555 & ((1 << width[addr]) - 1)} <= seen[addr]]
    expect(not errors and not missing, "ahb: every configuration bit read back at 0 and at 1 %s" % missing[:4])
    expect(all(fab_out[j][4] == 0 for j in range(ahb.nh) if not fab_out[j][0]),
           "ahb: nothing compared on unchecked hclk edges, edge 0 included")

    # REVISION OF EACH RELEASE
    for release in sorted(fm.RELEASES):
        wanted = fm.RELEASES[release].revision
        ahb = gc.case_ahb(release)
        core_in, fab_in, _, fab_out, _, _, errors = ahb.build()
        words = revision_reads(fab_in, fab_out)
        seen = " ".join("-" if word is None else "%08X" % word for word in words)
        expect(not errors and len(words) >= 3 and all(word == wanted for word in words),
               "release %s, ahb: every read of REVISION gives %08X (%s)" % (release, wanted, seen))
        for other in sorted(fm.RELEASES):
            if fm.RELEASES[other].revision != wanted:
                other_out = fm.run(core_in, fab_in, variants=(fm.NOMINAL,), release=other)[1]
                expect(revision_reads(fab_in, other_out) != words,
                       "release %s, ahb: the REVISION reads of release %s differ" % (release, other))

    folder = os.path.join(gc.CASES_DIR, "ahb")
    with open(os.path.join(folder, "fab_in.hex")) as handle:
        fab_in = [(word >> 52 & 1, word >> 51 & 1, word >> 50 & 1, word >> 47 & 7, word >> 32 & 0xFFF,
                   word & 0xFFFFFFFF) for word in (int(line, 16) for line in handle)]
    with open(os.path.join(folder, "fab_out.hex")) as handle:
        fab_out = [(word >> 67 & 1, word >> 66 & 1, word >> 65 & 1, word >> 32 & 0xFFFFFFFF, word & 0xFFFFFFFF)
                   for word in (int(line, 16) for line in handle)]
    words = revision_reads(fab_in, fab_out)
    wanted = fm.RELEASES[fm.BASE_RELEASE].revision
    expect(len(words) >= 3 and all(word == wanted for word in words),
           "tests/cases/ahb: every read of REVISION expects %08X, the word of release %s"
           % (wanted, fm.BASE_RELEASE))

    # RESETS IN EVERY CYCLE OF A HANDSHAKE
    lengths = {handshake: gc.handshake_lengths(handshake)[0] for handshake in gc.COMMANDS}
    expect(lengths == {"apply": 12, "snapshot": 8},
           "handshakes take 12 (apply) and 8 (snapshot) hclk edges in the slowest timing %s" % lengths)
    for name, kind, handshake in gc.RESET_CASES:
        window = lengths[handshake]
        kinds = ["core", "fabric"] if kind == "both" else [kind]
        wanted = sorted((reset, offset, offset - 1 & 3 if reset == "core" else 0, 16 if reset == "core" else 4)
                        for reset in kinds for offset in range(1, window + 1))
        rst_n, fab = read_case(name)
        found = reset_positions(rst_n, fab, command_edges(fab, gc.COMMANDS[handshake]), window)
        expect(found == wanted, "%s: one minimum-length reset in each of the %d hclk cycles of the %s handshake"
               % (name, window, handshake))
        if name == "both_resets_snapshot":
            rst_n, fab = read_case(name)
            start = next(j for j in range(len(fab) - 1, 0, -1) if fab[j - 1] >> 52 & 1 and not fab[j] >> 52 & 1)
            fab[start] |= 1 << 52
            found = reset_positions(rst_n, fab, command_edges(fab, gc.COMMANDS[handshake]), window)
            expect(found != wanted, "%s: the reset check rejects the case with its last fabric reset left out"
                   % name)

    # SNAPSHOT WITH CLEAR AND A FABRIC RESET
    case = gc.case_snapshot_clear_reset()
    core_in, fab_in, _, fab_out, _, _, errors = case.build()
    flags = []
    for j, line in enumerate(fab_in[:-1]):
        _, transfer, write, _, addr, _ = line
        check, _, _, data, mask = fab_out[j + 1]
        if transfer and not write and addr == fm.ADDR_STATUS and check:
            flags.append(data >> 8 & 7 if mask >> 8 & 7 == 7 else None)
    dropped = 3 * len(gc.DROPPED_SNAPSHOT_HITS)
    expect(not errors and flags[:dropped] == [0, 0, 3] * len(gc.DROPPED_SNAPSHOT_HITS),
           "snapshot_clear_reset: OVERRUN and SAT_Y read 1 after each dropped snapshot with CLEAR %s"
           % flags[:dropped])
    expect(not errors and flags[dropped:] == [0, 3] * len(gc.COPIED_SNAPSHOT_HITS),
           "snapshot_clear_reset: OVERRUN and SAT_Y read 1 after each copy discarded by a fabric reset %s"
           % flags[dropped:])
    rst_n, fab = read_case(case.name)
    found = reset_positions(rst_n, fab, command_edges(fab, gc.COMMANDS["snapshot"]), 4)
    wanted = [("fabric", hit + 1, 0, 4) for hit in gc.DROPPED_SNAPSHOT_HITS]
    expect(found == wanted, "snapshot_clear_reset: minimum-length fabric resets start %s hclk edges after the "
           "SNAPSHOT address phase %s" % (" and ".join(str(offset) for _, offset, _, _ in wanted), found))
    copies = fm.cosim(core_in, fab_in).copies
    found = reset_positions(rst_n, fab, copies, 4)
    wanted = [("fabric", hit, 0, 4) for hit in gc.COPIED_SNAPSHOT_HITS]
    expect(found == wanted, "snapshot_clear_reset: minimum-length fabric resets start %s hclk edges after the "
           "fabric's copy in the nominal timing %s"
           % (", ".join(str(offset) for _, offset, _, _ in wanted[:-1]) + " and %d" % wanted[-1][1], found))

    # EVENTS BETWEEN A CAPTURE WITH CLEAR AND THE CLEAR
    case = gc.case_snapshot_clear_events()
    core_in, fab_in, _, fab_out, _, _, errors = case.build()
    errors += gc.flag_check_errors(case, fab_out) + gc.clear_event_errors(case)
    overrun = []
    for j, line in enumerate(fab_in[:-1]):
        _, transfer, write, _, addr, _ = line
        check, _, _, data, mask = fab_out[j + 1]
        if transfer and not write and addr == fm.ADDR_STATUS and check:
            overrun.append(data >> 8 & 1 if mask >> 8 & 1 else None)
    expect(not errors and overrun == [0, 1] * len(gc.CLEAR_EVENT_OFFSETS),
           "snapshot_clear_events: OVERRUN reads 0 after two snapshots with CLEAR and 1 after an overrun "
           "between the capture and the clear %s %s" % (overrun, errors))
    early = gc.case_snapshot_clear_events(offsets=(30,))
    expect(gc.flag_check_errors(early, early.build()[3]) != [],
           "snapshot_clear_events: the generator rejects an overrun 20 edges after the capture, whose flag "
           "the model leaves unchecked")
    late = gc.case_snapshot_clear_events(offsets=(60,))
    expect(gc.clear_event_errors(late) != [],
           "snapshot_clear_events: the generator rejects an overrun after the clear")

    # STORED METRIC FORMAT
    survivors = [(3, 100), (7, 300), (1, 5000), (9, 20000)]
    expect(fm.stored_set(survivors, 4) == ((3, 0), (7, 200), (1, 4095), (9, 4095)), "M = 4 stored metrics")
    expect(fm.stored_set(survivors + [(2, 101)], 5)[1] == (7, 192), "M = 5 stored metric rounds down")
    expect(fm.stored_set(survivors + [(2, 101), (4, 102)], 6)[3] == (9, 63 << 7), "M = 6 stored metric saturates")

    print("%d failure(s)" % len(failures))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
