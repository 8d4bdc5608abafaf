#!/usr/bin/env python3
"""Rotation schedule generator"""

import argparse
import os
import sys

# sizes from stap_pkg
N = 12
SNAP = 18                 # SNAP_CYCLES
TILES = 4
COLS = {0: (0, 7, 9), 1: (1, 5, 10), 2: (2, 4, 11), 3: (3, 6, 8)}

# Event times are offsets u from cycle 18 s, in which x[0] of snapshot s is in
# the boundary's input register, and gc = u mod 18. Row i starts at T = D i.
# The RTL checks its structure against the latencies written into the package.

# boundary latencies after T
B_QUAD = 0        # quadrant stage, bc_quad valid at T+1
B_PH0 = 1         # phase stage k at T+1+k, bc_phase valid at T+2+k
B_PCOMP = 9       # phase compensation, diagonal read
B_AN0 = 10        # angle stage k at T+10+k, bc_angle valid at T+11+k
B_ACOMP = 18      # angle compensation, diagonal written
B_DIAG_WR = B_ACOMP

# tile latencies after E, element in the rot_unit input register
BC_LAG = 2        # boundary output flop and tile port register
T_QUAD = 0
T_PCOMP = 9
T_RREAD = 9       # R read from the register file
T_AN0 = 10
T_ACOMP = 18
T_WB = 19         # output register, x and R written
T_XREAD = -1      # x from the register file, sn_ or forward
T_SD_OUT = 20     # sd_ output register
B_IN_FROM_SD = 1  # boundary input register after sd_
RETURN = BC_LAG + T_SD_OUT + B_IN_FROM_SD   # row-to-row return

# snapshot distribution
SN_PORT = -1      # tile sn_ port register at E-1
SN_FLOP = -2      # sched_ctrl sn_ flop at E-2
SN_LOAD = -3      # train_x sampled for sn_ at E-3
X0_FLOP = -1      # x0 flop
X0_LOAD = -2      # train_x sampled for x0
FEED_LATENCY = 4
REQ_U = X0_LOAD - FEED_LATENCY          # train_req flop
STEP_U = REQ_U - 2                      # train_seq decides
SYNC_U = -1                             # sched_ctrl ctl_ flops
CTL_PORT_U = 0                          # tile and boundary ctl_ registers

# A drain read on port 2 in cycle X is in the dr_ flop at X+1 and in r_drain's
# input register at X+2, and the bank is written at the end of X+2. The
# boundary's dd_ has the same timing.
DR_TO_WRITE = 2

# register-file budget
RF_ENTRIES = 32
RF_READS = 3
RF_WRITES = 2
LOOP_MAX = 18


class ScheduleError(Exception):
    pass


def fail(msg):
    raise ScheduleError(msg)


def lag_of(u):
    # flag history index of an event at offset u
    assert u >= 1, u
    return (u - 1) // SNAP


def owner(j):
    # tile owning column j
    for t, cs in COLS.items():
        if j in cs:
            return t
    raise ValueError(j)


def check_rows(D):
    # check distinct row starts and the return latency
    seen = {}
    for i in range(N):
        c = (D * i) % SNAP
        if c in seen:
            fail(f"boundary budget: rows {seen[c]} and {i} both start at cycle "
                 f"{c} of the {SNAP}-cycle period (D={D}); at most 1 boundary "
                 f"operation a cycle")
        seen[c] = i
    if D != RETURN:
        fail(f"row-to-row budget: x[i+1] reaches the boundary's input register "
             f"at cycle {RETURN} after row i starts, but D={D} asks for it at "
             f"cycle {D}; D must be {RETURN}")


def tile_ops(t):
    # off-diagonal elements (i, j) of tile t
    return [(i, j) for j in COLS[t] for i in range(j)]


def solve_offsets(t, D, offmax):
    # Choose off(i, j), with E = D i + off, for every op of tile t. Each op
    # needs a start residue of its own.
    ops = tile_ops(t)
    off = {}
    used = {}

    # place the live ops first
    for (i, j) in ops:
        if j == i + 1:
            off[(i, j)] = BC_LAG
            s = (D * i + BC_LAG) % SNAP
            if s in used:
                return None
            used[s] = (i, j)

    # place the others column by column, back from the live op
    rest = [(i, j) for (i, j) in ops if j != i + 1]
    rest.sort(key=lambda o: (-(o[1]), -o[0]))

    def upper_bound(o):
        i, j = o
        hi = off[(i + 1, j)] + (D - (T_WB - T_XREAD))   # x causality
        if i == 0:
            hi = min(hi, SN_LOAD_WINDOW_MAX)
        return min(hi, offmax)

    def dfs(k):
        if k == len(rest):
            return True
        o = rest[k]
        i, j = o
        for v in range(BC_LAG, upper_bound(o) + 1):
            s = (D * i + v) % SNAP
            if s in used:
                continue
            used[s] = o
            off[o] = v
            if dfs(k + 1):
                return True
            del used[s]
            del off[o]
        return False

    if dfs(0):
        return off
    return None


# The feeder holds train_x for SNAP cycles from X0_LOAD, so an op (0, j) must
# start early enough for its sn_ load to fall inside that window.
SN_LOAD_WINDOW_MAX = X0_LOAD + SNAP - 1 - SN_LOAD


def build(D):
    check_rows(D)
    sched = {"D": D}

    # choose the tile offsets, smallest span first
    offs = None
    for offmax in range(BC_LAG, BC_LAG + 3 * SNAP):
        res = [solve_offsets(t, D, offmax) for t in range(TILES)]
        if all(r is not None for r in res):
            offs = res
            break
    if offs is None:
        fail("tile budget: no assignment of start cycles exists")
    sched["off"] = offs
    maxoff = max(max(o.values()) for o in offs)
    dmax = maxoff - BC_LAG
    sched["hist_delay"] = dmax

    tiles = []
    for t in range(TILES):
        off = offs[t]
        ops = tile_ops(t)

        # give each op an R entry, column by column
        r_entry = {}
        for n, o in enumerate(sorted(ops, key=lambda o: (o[1], o[0]))):
            r_entry[o] = n
        E = {o: D * o[0] + off[o] for o in ops}

        # find the x source of every op
        src = {}
        x_waits = []      # (op, write u, read u) storage intervals
        for (i, j) in ops:
            if i == 0:
                src[(i, j)] = "sn"
            else:
                prev = (i - 1, j)
                wb = E[prev] + T_WB
                rd = E[(i, j)] + T_XREAD
                if rd < wb:
                    fail(f"tile {t} x budget: op ({i},{j}) reads x at cycle "
                         f"{rd % SNAP} before op ({i-1},{j}) writes it at "
                         f"{wb % SNAP}")
                if rd == wb:
                    src[(i, j)] = "fwd"
                else:
                    src[(i, j)] = "rf"
                    x_waits.append(((i, j), wb, rd))

        # allocate entries to the waiting x values, arcs modulo the period
        nR = len(ops)
        xbase = max(len(tile_ops(tt)) for tt in range(TILES))
        x_entry = {}
        occupied = {}   # entry -> set of residues occupied
        for (o, wb, rd) in sorted(x_waits, key=lambda a: a[1]):
            if rd - wb > SNAP:
                fail(f"tile {t} register-file budget: x of op {o} waits "
                     f"{rd - wb} cycles (>{SNAP}) at cycle {wb % SNAP}")
            cyc = set(((wb + 1 + k) % SNAP) for k in range(rd - wb))
            e = xbase
            while True:
                if not (occupied.get(e, set()) & cyc):
                    break
                e += 1
            occupied.setdefault(e, set()).update(cyc)
            x_entry[o] = e

        # count live entries, R always and x while waiting
        for c in range(SNAP):
            live = nR + sum(1 for (o, wb, rd) in x_waits
                            if c in set(((wb + 1 + k) % SNAP)
                                        for k in range(rd - wb)))
            if live > RF_ENTRIES:
                fail(f"tile {t} register-file budget: {live} entries live at "
                     f"cycle {c} (at most {RF_ENTRIES})")
        nent = max([xbase] + [e + 1 for e in x_entry.values()])
        if nent > RF_ENTRIES:
            fail(f"tile {t} register-file budget: {nent} entries needed "
                 f"(at most {RF_ENTRIES})")
        tiles.append(dict(off=off, r_entry=r_entry, E=E, src=src,
                          x_waits=x_waits, x_entry=x_entry, nent=nent))

    # check the R loop
    loop = T_WB - T_RREAD
    if loop > LOOP_MAX:
        fail(f"R loop budget: read at cycle {T_RREAD} to write at {T_WB} is "
             f"{loop} cycles (at most {LOOP_MAX})")
    sched["loop"] = loop

    # Find a drain read for every element in the 18 cycles after its last
    # write, with offsets from the last snapshot. A unit's drain table is
    # indexed by gc, so its reads need residues of their own, and the bank
    # writes need cycles of their own. Elements are placed depth first in
    # window order.
    items = []
    for t in range(TILES):
        for o, e in tiles[t]["E"].items():
            lo = e + T_WB + 1           # first cycle the final value is read
            items.append((lo, ("t", t, o)))
    for i in range(N):
        lo = D * i + B_DIAG_WR + 1
        items.append((lo, ("b", i)))
    items.sort()
    taken = {}
    drain = {}
    res_used = {}

    def unit(key):
        return ("b",) if key[0] == "b" else ("t", key[1])

    deepest = [0]

    def dfs(k):
        deepest[0] = max(deepest[0], k)
        if k == len(items):
            return True
        lo, key = items[k]
        u = unit(key)
        for x in range(lo, lo + SNAP):          # window of 18 cycles
            w = x + DR_TO_WRITE
            if w in taken or (u, x % SNAP) in res_used:
                continue
            taken[w] = key
            res_used[(u, x % SNAP)] = key
            drain[key] = x
            if dfs(k + 1):
                return True
            del taken[w]
            del res_used[(u, x % SNAP)]
            del drain[key]
        return False

    if not dfs(0):
        lo, key = items[deepest[0]]
        fail(f"R bank budget: element {key} finds no free drain cycle in "
             f"[{lo + DR_TO_WRITE}, {lo + SNAP - 1 + DR_TO_WRITE}] "
             f"(1 write a cycle)")
    sched["drain"] = drain
    sched["drain_last"] = max(taken)

    # check the per-cycle budgets
    for t in range(TILES):
        td = tiles[t]
        rd = [0] * SNAP
        wr = [0] * SNAP
        starts = [None] * SNAP
        for o, e in td["E"].items():
            c = e % SNAP
            if starts[c] is not None:
                fail(f"tile {t} pipeline budget: ops {starts[c]} and {o} both "
                     f"start at cycle {c}")
            starts[c] = o
            if td["src"][o] == "rf":
                rd[(e + T_XREAD) % SNAP] += 1
            rd[(e + T_RREAD) % SNAP] += 1
            wr[(e + T_WB) % SNAP] += 1                  # R
            if (o[0] + 1, o[1]) in td["E"] and \
                    td["src"][(o[0] + 1, o[1])] == "rf":
                wr[(e + T_WB) % SNAP] += 1              # x
        for key, x in drain.items():
            if key[0] == "t" and key[1] == t:
                rd[x % SNAP] += 1
        for c in range(SNAP):
            if rd[c] > RF_READS:
                fail(f"tile {t} register-file budget: {rd[c]} reads at cycle "
                     f"{c} (at most {RF_READS})")
            if wr[c] > RF_WRITES:
                fail(f"tile {t} register-file budget: {wr[c]} writes at cycle "
                     f"{c} (at most {RF_WRITES})")
        td["reads"] = rd
        td["writes"] = wr
    sched["tiles"] = tiles

    # place the snapshot loads
    sn = [[None] * SNAP for _ in range(TILES)]
    for t in range(TILES):
        for o, e in tiles[t]["E"].items():
            if o[0] == 0:
                u = e + SN_LOAD
                if u < X0_LOAD or u > X0_LOAD + SNAP - 1:
                    fail(f"snapshot budget: element {o[1]} sampled at cycle "
                         f"{u} outside the feeder's hold window")
                sn[t][u % SNAP] = o[1]
    sched["sn"] = sn

    # size the flag history
    lags = [0]
    for t in range(TILES):
        for o, e in tiles[t]["E"].items():
            lags += [lag_of(e + T_RREAD), lag_of(e + T_WB)]
    for key, x in drain.items():
        lags.append(lag_of(x))
    for i in range(N):
        lags += [lag_of(D * i + B_PCOMP), lag_of(D * i + B_DIAG_WR)]
    sched["hist"] = max(lags) + 1
    return sched


def sv_arr2(name, typ, rows):
    body = ",\n    ".join("'{" + ", ".join(str(v) for v in r) + "}"
                          for r in rows)
    return f"  localparam {typ} {name} [TILES][SNAP_CYCLES] = '{{\n    {body}\n  }};\n"


def sv_arr1(name, typ, vals):
    return (f"  localparam {typ} {name} [SNAP_CYCLES] = '{{" +
            ", ".join(str(v) for v in vals) + "};\n")


def emit(s):
    D = s["D"]
    tiles = s["tiles"]
    hist = s["hist"]
    dmax = s["hist_delay"]

    # fill the tile tables
    in_src = [[0] * SNAP for _ in range(TILES)]
    in_xad = [[0] * SNAP for _ in range(TILES)]
    in_dly = [[0] * SNAP for _ in range(TILES)]
    rr_v = [[0] * SNAP for _ in range(TILES)]
    rr_ad = [[0] * SNAP for _ in range(TILES)]
    rr_lag = [[0] * SNAP for _ in range(TILES)]
    wb_v = [[0] * SNAP for _ in range(TILES)]
    wb_rad = [[0] * SNAP for _ in range(TILES)]
    wb_lag = [[0] * SNAP for _ in range(TILES)]
    wb_xv = [[0] * SNAP for _ in range(TILES)]
    wb_xad = [[0] * SNAP for _ in range(TILES)]
    wb_sd = [[0] * SNAP for _ in range(TILES)]
    dr_v = [[0] * SNAP for _ in range(TILES)]
    dr_rad = [[0] * SNAP for _ in range(TILES)]
    dr_bad = [[0] * SNAP for _ in range(TILES)]
    dr_lag = [[0] * SNAP for _ in range(TILES)]
    sn_v = [[0] * SNAP for _ in range(TILES)]
    sn_el = [[0] * SNAP for _ in range(TILES)]
    w0mask = 0
    w1mask = 0
    for t in range(TILES):
        td = tiles[t]
        for o, e in td["E"].items():
            i, j = o
            c = (e + T_XREAD) % SNAP
            in_src[t][c] = {"sn": 1, "rf": 2, "fwd": 3}[td["src"][o]]
            if td["src"][o] == "rf":
                in_xad[t][c] = td["x_entry"][o]
            in_dly[t][c] = td["off"][o] - BC_LAG
            c = (e + T_RREAD) % SNAP
            rr_v[t][c] = 1
            rr_ad[t][c] = td["r_entry"][o]
            rr_lag[t][c] = lag_of(e + T_RREAD)
            c = (e + T_WB) % SNAP
            wb_v[t][c] = 1
            wb_rad[t][c] = td["r_entry"][o]
            w0mask |= 1 << td["r_entry"][o]
            wb_lag[t][c] = lag_of(e + T_WB)
            nxt = (i + 1, j)
            if nxt in td["E"] and td["src"][nxt] == "rf":
                wb_xv[t][c] = 1
                wb_xad[t][c] = td["x_entry"][nxt]
                w1mask |= 1 << td["x_entry"][nxt]
            if j == i + 1:
                wb_sd[t][c] = 1
        for key, x in s["drain"].items():
            if key[0] == "t" and key[1] == t:
                o = key[2]
                c = x % SNAP
                assert dr_v[t][c] == 0
                dr_v[t][c] = 1
                dr_rad[t][c] = td["r_entry"][o]
                dr_bad[t][c] = 16 * o[0] + o[1]
                dr_lag[t][c] = lag_of(x)
        for c, el in enumerate(s["sn"][t]):
            if el is not None:
                sn_v[t][c] = 1
                sn_el[t][c] = el

    # fill the boundary tables
    b_src = [0] * SNAP      # loaded at T-1, 0 x0, t+1 tile t's sd_
    b_rrow = [0] * SNAP
    b_rlag = [0] * SNAP
    b_wv = [0] * SNAP
    b_wrow = [0] * SNAP
    b_wlag = [0] * SNAP
    b_dv = [0] * SNAP
    b_drow = [0] * SNAP
    b_dlag = [0] * SNAP
    for i in range(N):
        T = D * i
        b_src[(T - 1) % SNAP] = 0 if i == 0 else owner(i) + 1
        b_rrow[(T + B_PCOMP) % SNAP] = i
        b_rlag[(T + B_PCOMP) % SNAP] = lag_of(T + B_PCOMP)
        b_wv[(T + B_DIAG_WR) % SNAP] = 1
        b_wrow[(T + B_DIAG_WR) % SNAP] = i
        b_wlag[(T + B_DIAG_WR) % SNAP] = lag_of(T + B_DIAG_WR)
        x = s["drain"][("b", i)]
        b_dv[x % SNAP] = 1
        b_drow[x % SNAP] = i
        b_dlag[x % SNAP] = lag_of(x)

    # write the package
    lw = max(1, (hist - 1).bit_length())
    dw = max(1, dmax.bit_length())
    out = []
    out.append("// Generated by model/schedule.py; do not edit.\n")
    out.append("// Rotation schedule\n\n")
    out.append("/* verilator lint_off UNUSEDPARAM */\n")
    out.append("package stap_sched_pkg;\n\n")
    out.append("  import stap_pkg::*;\n\n")
    out.append("  // latencies and sizes\n")
    out.append(f"  localparam int D_ROW = {D};\n")
    out.append(f"  localparam int RETURN_LAT = {RETURN};\n")
    out.append(f"  localparam int BC_LAG = {BC_LAG};\n")
    out.append(f"  localparam int T_RREAD = {T_RREAD};\n")
    out.append(f"  localparam int T_WB = {T_WB};\n")
    out.append(f"  localparam int B_DIAG_WR = {B_DIAG_WR};\n")
    out.append(f"  localparam int R_LOOP = {s['loop']};\n")
    out.append(f"  localparam int R_LOOP_MAX = {LOOP_MAX};\n")
    out.append(f"  localparam int HIST = {hist};       // ctl flag history depth\n")
    out.append(f"  localparam int LAG_W = {lw};\n")
    out.append(f"  localparam int HIST_DLY = {dmax};    // rot_hist maximum delay\n")
    out.append(f"  localparam int DLY_W = {dw};\n")
    out.append(f"  localparam int RF_N = {RF_ENTRIES};\n")
    out.append(f"  localparam logic [31:0] RF_W0_MASK = 32'h{w0mask:08x};  // R write\n")
    out.append(f"  localparam logic [31:0] RF_W1_MASK = 32'h{w1mask:08x};  // x write\n")
    out.append(f"  localparam logic [31:0] RF_R0_MASK = 32'h{w1mask:08x};  // x read\n")
    out.append(f"  localparam logic [31:0] RF_R1_MASK = 32'h{w0mask:08x};  // R read\n")
    out.append(f"  localparam logic [31:0] RF_R2_MASK = 32'h{w0mask:08x};  // drain read\n")
    out.append(f"  localparam int DRAIN_WORDS = {N * (N + 1) // 2};\n")
    out.append(f"  localparam int DRAIN_SPAN = {s['drain_last']};  // last bank write after 18 s_last\n")
    out.append(f"\n  // sched_ctrl cycles\n")
    out.append(f"  localparam int GC_STEP = {STEP_U % SNAP};\n")
    out.append(f"  localparam int GC_REQ = {REQ_U % SNAP};\n")
    out.append(f"  localparam int GC_X0 = {X0_LOAD % SNAP};\n")
    out.append(f"  localparam int GC_SYNC = {SYNC_U % SNAP};\n\n")
    out.append("  // Every table is indexed by gc of the cycle in which its entry is used.\n"
               "  // gc is 0 when x[0] is in the boundary's input register.\n\n")
    out.append("  // tile rot_unit input, source 0 none, 1 sn_, 2 register file, 3 forward\n")
    out.append(sv_arr2("T_IN_SRC", "logic [1:0]", in_src))
    out.append(sv_arr2("T_IN_XAD", "logic [4:0]", in_xad))
    out.append(sv_arr2("T_IN_DLY", f"logic [DLY_W-1:0]", in_dly))
    out.append("  // tile R read on port 1, seeded by the first flag at lag\n")
    out.append(sv_arr2("T_RR_V", "logic", rr_v))
    out.append(sv_arr2("T_RR_AD", "logic [4:0]", rr_ad))
    out.append(sv_arr2("T_RR_LAG", "logic [LAG_W-1:0]", rr_lag))
    out.append("  // tile write-back of R on port 0, x on port 1, sd_ return\n")
    out.append(sv_arr2("T_WB_V", "logic", wb_v))
    out.append(sv_arr2("T_WB_RAD", "logic [4:0]", wb_rad))
    out.append(sv_arr2("T_WB_LAG", "logic [LAG_W-1:0]", wb_lag))
    out.append(sv_arr2("T_WB_XV", "logic", wb_xv))
    out.append(sv_arr2("T_WB_XAD", "logic [4:0]", wb_xad))
    out.append(sv_arr2("T_WB_SD", "logic", wb_sd))
    out.append("  // tile drain read on port 2, by the last flag at lag\n")
    out.append(sv_arr2("T_DR_V", "logic", dr_v))
    out.append(sv_arr2("T_DR_RAD", "logic [4:0]", dr_rad))
    out.append(sv_arr2("T_DR_BAD", "logic [7:0]", dr_bad))
    out.append(sv_arr2("T_DR_LAG", "logic [LAG_W-1:0]", dr_lag))
    out.append("  // sched_ctrl train_x element into tile t's sn_ flop\n")
    out.append(sv_arr2("SN_V", "logic", sn_v))
    out.append(sv_arr2("SN_EL", "logic [3:0]", sn_el))
    out.append("  // boundary input source, 0 x0, t+1 tile t's sd_\n")
    out.append(sv_arr1("B_IN_SRC", "logic [2:0]", b_src))
    out.append("  // boundary diagonal read, row and first-flag lag\n")
    out.append(sv_arr1("B_RD_ROW", "logic [3:0]", b_rrow))
    out.append(sv_arr1("B_RD_LAG", "logic [LAG_W-1:0]", b_rlag))
    out.append("  // boundary diagonal write, valid-flag lag\n")
    out.append(sv_arr1("B_WR_V", "logic", b_wv))
    out.append(sv_arr1("B_WR_ROW", "logic [3:0]", b_wrow))
    out.append(sv_arr1("B_WR_LAG", "logic [LAG_W-1:0]", b_wlag))
    out.append("  // boundary diagonal drain, last-flag lag\n")
    out.append(sv_arr1("B_DR_V", "logic", b_dv))
    out.append(sv_arr1("B_DR_ROW", "logic [3:0]", b_drow))
    out.append(sv_arr1("B_DR_LAG", "logic [LAG_W-1:0]", b_dlag))
    out.append("\nendpackage\n")
    out.append("/* verilator lint_on UNUSEDPARAM */\n")
    return "".join(out)


def report(s):
    # summarize the budgets for the test
    lines = []
    lines.append(f"D={s['D']}  return latency={RETURN}  R loop={s['loop']} "
                 f"(<= {LOOP_MAX})  rot_hist max delay={s['hist_delay']}  "
                 f"flag history={s['hist']}")
    for t, td in enumerate(s["tiles"]):
        live = []
        for c in range(SNAP):
            n = len(td["r_entry"]) + sum(
                1 for (o, wb, rd) in td["x_waits"]
                if c in set(((wb + 1 + k) % SNAP) for k in range(rd - wb)))
            live.append(n)
        lines.append(f"tile {t}: ops {len(td['E'])}  entries used {td['nent']}"
                     f"  live max {max(live)}  reads max {max(td['reads'])}"
                     f"  writes max {max(td['writes'])}"
                     f"  offsets {sorted(set(td['off'].values()))}")
    lines.append(f"drain: {len(s['drain'])} words, last bank write at cycle "
                 f"{s['drain_last']} after the last snapshot enters")
    return "\n".join(lines)


def main(argv=None):
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("--row-cycles", type=int, default=23,
                    help="row-to-row time D (default 23)")
    ap.add_argument("--out", default=None,
                    help="output package (default rtl/stap_sched_pkg.sv)")
    ap.add_argument("--check", action="store_true",
                    help="check only, write nothing")
    a = ap.parse_args(argv)

    # derive and check the schedule
    print(f"deriving the schedule at D={a.row_cycles}")
    try:
        s = build(a.row_cycles)
    except ScheduleError as e:
        print(f"schedule.py: FAIL: {e}", file=sys.stderr)
        return 1
    print(report(s))

    # write the package
    if not a.check:
        out = a.out or os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                    "..", "rtl", "stap_sched_pkg.sv")
        with open(out, "w") as f:
            f.write(emit(s))
        print(f"wrote {os.path.normpath(out)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
