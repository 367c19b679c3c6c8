#!/usr/bin/env python3
"""Compare each packet start printed by tb_order.sv with the rule of the
interface, section 6, computed from port cycles alone.

A packet starts in the latest of:
  * its own earliest start: 16 cycles after its status request, 17 after
    its dump request;
  * 5 cycles after the packet ahead started, if that is a status packet;
  * the cycle after the fifth-last beat, counted back from the last beat of
    the packet ahead (beats of earlier packets included), is presented.

Reads the bench's event lines on stdin; prints a summary and every packet
whose start differs. Exits 1 on a difference, on an unparsed line, on a
packet whose request cannot be found, or on a run without packets.
"""
import sys


def main():
    reqs_status = {}          # tag -> cycle
    reqs_dump = []            # cycles
    starts = []               # (kind, cycle)
    pres = []                 # (cycle, last)
    xfer_last = []            # cycles of transfers with out_last
    lows = []                 # cycles with out_ready low after reset
    errors = []
    end = None
    for line in sys.stdin:
        f = line.split()
        if not f:
            continue
        if f[0] == "REQ" and f[1] == "status":
            reqs_status[int(f[3])] = int(f[2])
        elif f[0] == "REQ" and f[1] == "dump":
            reqs_dump.append(int(f[2]))
        elif f[0] == "START":
            starts.append((f[1], int(f[2])))
        elif f[0] == "PRES":
            pres.append((int(f[1]), f[2] == "1", f[4]))
        elif f[0] == "XFER":
            if f[2] == "1":
                xfer_last.append(int(f[1]))
        elif f[0] == "LOW":
            lows.append(int(f[1]))
        elif f[0] == "END":
            end = int(f[1])
        elif f[0] in ("R", "-") or line.startswith("- "):
            continue
        else:
            errors.append("unparsed: " + line.rstrip())
    if end is None:
        errors.append("no END line: the run did not finish")
    # Group beats into packets by out_last
    packets = []
    cur = []
    for i, (c, last, data) in enumerate(pres):
        cur.append(i)
        if last:
            packets.append(cur)
            cur = []
    if cur:
        errors.append("beats after the last out_last: %d" % len(cur))
    if len(packets) != len(starts):
        errors.append("%d starts but %d packets" % (len(starts), len(packets)))
    if not starts:
        errors.append("no packet started")
    # Accepted dump requests: refused while a dump is requested or in
    # progress, up to and including the cycle of its last transfer
    dump_packets = [j for j, (k, _) in enumerate(starts) if k == "dump"]
    dump_last = {}
    for j in dump_packets:
        if j < len(packets):
            dump_last[j] = None
    n_checked = n_behind = n_status_ahead = n_fifth = n_diff = n_at_bound = n_high = n_idle = n_idle_status = 0
    idle_prev = False
    prev_dump_end = None
    dump_queue = sorted(reqs_dump)
    dump_i = 0
    xl = iter(xfer_last)
    for j, (kind, s) in enumerate(starts):
        if j >= len(packets):
            break
        beats = packets[j]
        last_xfer = next(xl, None)
        if kind == "status":
            tag = int(pres[beats[0]][2][:8], 16)
            if tag not in reqs_status:
                errors.append("packet %d: tag %d has no request" % (j, tag))
                continue
            own = reqs_status[tag] + 16
        else:
            while dump_i < len(dump_queue) and prev_dump_end is not None and dump_queue[dump_i] <= prev_dump_end:
                dump_i += 1
            if dump_i >= len(dump_queue):
                errors.append("packet %d: dump without an accepted request" % j)
                continue
            own = dump_queue[dump_i] + 17
            dump_i += 1
        window = None
        why = "own"
        if j > 0:
            pk, ps = starts[j - 1]
            g = packets[j - 1][-1]
            cands = []
            if pk == "status":
                cands.append((ps + 5, "status+5"))
            if g - 4 >= 0:
                cands.append((pres[g - 4][0] + 1, "fifth-last"))
            if cands:
                window, wwhy = max(cands)
                if window > own:
                    why = wwhy
        # With the output idle (every beat ahead transferred by the start),
        # the first beat is presented 5 (status) or 13 (dump) cycles later,
        # and behind such a status packet the bound is that first beat
        idle = j == 0 or (j - 1 < len(xfer_last) and xfer_last[j - 1] <= s)
        first = pres[beats[0]][0]
        if idle:
            n_idle += 1
            if first != s + (5 if kind == "status" else 13):
                errors.append("packet %d (%s): started %d with the output idle, first beat %d"
                              % (j, kind, s, first))
        if j > 0 and starts[j - 1][0] == "status" and idle_prev and window != pres[packets[j - 1][0]][0]:
            errors.append("packet %d: behind a status packet started with the output idle, bound %s "
                          "is not its first beat %d" % (j, window, pres[packets[j - 1][0]][0]))
        n_idle_status += j > 0 and starts[j - 1][0] == "status" and idle_prev
        idle_prev = idle
        predicted = own if window is None else max(own, window)
        n_checked += 1
        if why != "own":
            n_behind += 1
            n_status_ahead += why == "status+5"
            n_fifth += why == "fifth-last"
        if window is not None:
            # The bound of the document: the later of the two bounds set by
            # the packet ahead is no later than 3 cycles before the last
            # beat of the packet ahead is presented
            g = packets[j - 1][-1]
            if window > pres[g][0] - 3:
                errors.append("packet %d: bound %d later than 3 cycles before %d" % (j, window, pres[g][0]))
            n_at_bound += window == pres[g][0] - 3
            # and exactly then with out_ready high throughout
            if (not lows or lows[0] > pres[g][0]) and window != pres[g][0] - 3:
                errors.append("packet %d: out_ready high throughout, bound %d not 3 cycles before %d"
                              % (j, window, pres[g][0]))
            n_high += not lows or lows[0] > pres[g][0]
        if predicted != s:
            n_diff += 1
            errors.append("packet %d (%s): started %d, rule gives %d (own %d, window %s)"
                          % (j, kind, s, predicted, own, window))
        if kind == "dump":
            prev_dump_end = last_xfer
    print("packets %d, starts checked %d, set by the packet ahead %d "
          "(5 cycles after a status start %d, fifth-last beat %d), bound 3 cycles before "
          "the last beat ahead %d (out_ready high throughout %d), started with the output idle %d "
          "(behind one of them, a status packet, %d), differences %d"
          % (len(packets), n_checked, n_behind, n_status_ahead, n_fifth, n_at_bound, n_high,
             n_idle, n_idle_status, n_diff))
    if "--list" in sys.argv:
        for j, (kind, s) in enumerate(starts):
            if j < len(packets):
                b = packets[j]
                tag = int(pres[b[0]][2][:8], 16) if kind == "status" else "-"
                print("packet %d %s tag %s: start %d, beats presented %d to %d"
                      % (j, kind, tag, s, pres[b[0]][0], pres[b[-1]][0]))
    for e in errors[:20]:
        print("ERROR", e)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
