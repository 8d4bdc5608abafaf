#!/usr/bin/env python3
"""Schedule generator for the stap rotation subsystem.

Derives the static, 18-cycle periodic schedule of the boundary unit, the four
rotation tiles, the snapshot distribution and the R drain from the pipeline
latencies of the RTL, checks every budget of the specification's "Processing
schedule" section at every cycle, and writes rtl/stap_sched_pkg.sv.

Time reference: snapshot s enters the rotation at cycle 18 s (x[0] in the
boundary's input register); row i of it starts at T = 18 s + D i.  All event
times below are offsets u from 18 s.  The global period counter gc equals
u mod 18.

Exit status is non-zero, with a message naming the cycle and the budget, if a
budget fails.
"""

import argparse
import os
import sys

# ---------------------------------------------------------------------------
# Sizes (stap_pkg)
N = 12
SNAP = 18                 # SNAP_CYCLES
TILES = 4
COLS = {0: (0, 7, 9), 1: (1, 5, 10), 2: (2, 4, 11), 3: (3, 6, 8)}

# ---------------------------------------------------------------------------
# Pipeline latencies of the RTL (the RTL checks its own structure against the
# copies of these constants written into stap_sched_pkg).
#
# boundary (cycles after T, the cycle x[i] is in its input register):
B_QUAD = 0        # quadrant stage evaluates, bc_quad flop valid at T+1
B_PH0 = 1         # phase stage k evaluates at T+1+k, bc_phase flop at T+2+k
B_PCOMP = 9       # phase compensation evaluates, diag R[i][i] read (comb.)
B_AN0 = 10        # angle stage k evaluates at T+10+k, bc_angle flop at T+11+k
B_ACOMP = 18      # angle compensation evaluates, diag written at end of cycle
B_DIAG_WR = B_ACOMP
# tile (cycles after E, the cycle the element is in rot_unit's input register)
BC_LAG = 2        # boundary output flop + tile port register
T_QUAD = 0
T_PCOMP = 9
T_RREAD = 9       # R element read from the register file (comb.) at E+9
T_AN0 = 10
T_ACOMP = 18
T_WB = 19         # rot_unit output register valid, x and R written at end
T_XREAD = -1      # x read from the register file / sn_ port / forward
T_SD_OUT = 20     # sd_ output register valid
B_IN_FROM_SD = 1  # boundary input register one cycle after the sd_ flop
RETURN = BC_LAG + T_SD_OUT + B_IN_FROM_SD   # row-to-row return latency
# snapshot distribution (sched_ctrl)
SN_PORT = -1      # tile's sn_ port register valid at E-1
SN_FLOP = -2      # sched_ctrl's sn_ flop valid at E-2
SN_LOAD = -3      # sched_ctrl samples train_x at E-3
X0_FLOP = -1      # sched_ctrl's x0 flop valid at u=-1
X0_LOAD = -2      # sched_ctrl samples train_x at u=-2
FEED_LATENCY = 4
REQ_U = X0_LOAD - FEED_LATENCY          # train_req flop high at u = -6
STEP_U = REQ_U - 2                      # train_seq decides at u = -8
SYNC_U = -1                             # ctl_ flops (sched_ctrl) at u=-1
CTL_PORT_U = 0                          # ctl_ in tile/boundary port reg at u=0
# drain: a tile reads R on port 2 in cycle X, dr_ flop valid X+1, r_drain's
# input register X+2, SRAM written at the end of X+2.  Same for the
# boundary's diagonal (dd_).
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
    """Flag-history index for an event at offset u >= 1 of its snapshot."""
    assert u >= 1, u
    return (u - 1) // SNAP


def owner(j):
    for t, cs in COLS.items():
        if j in cs:
            return t
    raise ValueError(j)


# ---------------------------------------------------------------------------
def check_rows(D):
    seen = {}
    for i in range(N):
        c = (D * i) % SNAP
        if c in seen:
            fail(f"boundary budget: rows {seen[c]} and {i} both start at cycle "
                 f"{c} of the {SNAP}-cycle period (D={D}); at most 1 boundary "
                 f"operation a cycle")
        seen[c] = i
    if D != RETURN:
        # the row start of row i+1 is fixed by the pipeline return of x[i+1]
        fail(f"row-to-row budget: x[i+1] reaches the boundary's input register "
             f"at cycle {RETURN} after row i starts, but D={D} asks for it at "
             f"cycle {D}; D must be {RETURN}")


def tile_ops(t):
    return [(i, j) for j in COLS[t] for i in range(j)]


def solve_offsets(t, D, offmax):
    """Choose off(i,j) (E = 18 s + D i + off) for every op of tile t."""
    ops = tile_ops(t)
    off = {}
    used = {}
    # live ops first
    for (i, j) in ops:
        if j == i + 1:
            off[(i, j)] = BC_LAG
            s = (D * i + BC_LAG) % SNAP
            if s in used:
                return None
            used[s] = (i, j)
    rest = [(i, j) for (i, j) in ops if j != i + 1]
    # order: column by column, from the live op backwards
    rest.sort(key=lambda o: (-(o[1]), -o[0]))

    def ub(o):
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
        for v in range(BC_LAG, ub(o) + 1):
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


# train_x sampled at u = off-3 for op (0,j); x0 at u=-2; the feeder holds
# the data for SNAP cycles from u = -2.
SN_LOAD_WINDOW_MAX = X0_LOAD + SNAP - 1 - SN_LOAD


def build(D):
    check_rows(D)
    sched = {"D": D}
    # ---------------- tile offsets
    offs = None
    for offmax in range(BC_LAG, BC_LAG + 3 * SNAP):
        res = [solve_offsets(t, D, offmax) for t in range(TILES)]
        if all(r is not None for r in res):
            offs = res
            break
    if offs is None:
        fail("tile budget: no issue slot assignment exists")
    sched["off"] = offs
    maxoff = max(max(o.values()) for o in offs)
    dmax = maxoff - BC_LAG
    sched["hist_delay"] = dmax

    tiles = []
    for t in range(TILES):
        off = offs[t]
        ops = tile_ops(t)
        # R entries: one per op, in column-major order
        rent = {}
        for n, o in enumerate(sorted(ops, key=lambda o: (o[1], o[0]))):
            rent[o] = n
        E = {o: D * o[0] + off[o] for o in ops}
        # x source of every op
        src = {}
        xint = []      # (op, write u, read u) storage intervals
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
                    xint.append(((i, j), wb, rd))
        # allocate x entries (circular arcs of length rd-wb, period 18)
        nR = len(ops)
        xbase = max(len(tile_ops(tt)) for tt in range(TILES))
        xent = {}
        occ = {}   # entry -> set of residues occupied
        for (o, wb, rd) in sorted(xint, key=lambda a: a[1]):
            if rd - wb > SNAP:
                fail(f"tile {t} register-file budget: x of op {o} waits "
                     f"{rd - wb} cycles (>{SNAP}) at cycle {wb % SNAP}")
            cyc = set(((wb + 1 + k) % SNAP) for k in range(rd - wb))
            e = xbase
            while True:
                if not (occ.get(e, set()) & cyc):
                    break
                e += 1
            occ.setdefault(e, set()).update(cyc)
            xent[o] = e
        # live entries per cycle: R entries always, x entries while occupied
        for c in range(SNAP):
            live = nR + sum(1 for (o, wb, rd) in xint
                            if c in set(((wb + 1 + k) % SNAP)
                                        for k in range(rd - wb)))
            if live > RF_ENTRIES:
                fail(f"tile {t} register-file budget: {live} entries live at "
                     f"cycle {c} (at most {RF_ENTRIES})")
        nent = max([xbase] + [e + 1 for e in xent.values()])
        if nent > RF_ENTRIES:
            fail(f"tile {t} register-file budget: {nent} entries needed "
                 f"(at most {RF_ENTRIES})")
        tiles.append(dict(off=off, rent=rent, E=E, src=src, xint=xint,
                          xent=xent, nent=nent))

    # ---------------- R loop
    loop = T_WB - T_RREAD
    if loop > LOOP_MAX:
        fail(f"R loop budget: read at cycle {T_RREAD} to write at {T_WB} is "
             f"{loop} cycles (at most {LOOP_MAX})")
    sched["loop"] = loop

    # ---------------- drain: distinct r_drain write cycles (offsets from the
    # last snapshot's 18 s)
    items = []
    for t in range(TILES):
        for o, e in tiles[t]["E"].items():
            lo = e + T_WB + 1           # first cycle the final value is read
            items.append((lo, ("t", t, o)))
    for i in range(N):
        lo = D * i + B_DIAG_WR + 1
        items.append((lo, ("b", i)))
    # each tile (and the boundary) reads at most one drain element per
    # residue of the period, since its drain table is indexed by gc; the
    # r_drain writes must be distinct absolute cycles.  Depth-first search,
    # latest-starting windows first is not needed: elements in window order.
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

    # ---------------- per-cycle budgets
    for t in range(TILES):
        td = tiles[t]
        rd = [0] * SNAP
        wr = [0] * SNAP
        iss = [None] * SNAP
        for o, e in td["E"].items():
            c = e % SNAP
            if iss[c] is not None:
                fail(f"tile {t} pipeline budget: ops {iss[c]} and {o} both "
                     f"issue at cycle {c}")
            iss[c] = o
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
    # drain reads of one tile within a period can also collide when the
    # drains of different rows fall on the same residue: the port-2 reads are
    # absolute cycles, so check distinct absolute cycles per tile (done by the
    # global distinctness above).
    sched["tiles"] = tiles

    # ---------------- snapshot distribution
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

    # ---------------- history depth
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


# ---------------------------------------------------------------------------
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
    # tile tables, indexed by the cycle (gc) of use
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
                in_xad[t][c] = td["xent"][o]
            in_dly[t][c] = td["off"][o] - BC_LAG
            c = (e + T_RREAD) % SNAP
            rr_v[t][c] = 1
            rr_ad[t][c] = td["rent"][o]
            rr_lag[t][c] = lag_of(e + T_RREAD)
            c = (e + T_WB) % SNAP
            wb_v[t][c] = 1
            wb_rad[t][c] = td["rent"][o]
            w0mask |= 1 << td["rent"][o]
            wb_lag[t][c] = lag_of(e + T_WB)
            nxt = (i + 1, j)
            if nxt in td["E"] and td["src"][nxt] == "rf":
                wb_xv[t][c] = 1
                wb_xad[t][c] = td["xent"][nxt]
                w1mask |= 1 << td["xent"][nxt]
            if j == i + 1:
                wb_sd[t][c] = 1
        for key, x in s["drain"].items():
            if key[0] == "t" and key[1] == t:
                o = key[2]
                c = x % SNAP
                assert dr_v[t][c] == 0
                dr_v[t][c] = 1
                dr_rad[t][c] = td["rent"][o]
                dr_bad[t][c] = 16 * o[0] + o[1]
                dr_lag[t][c] = lag_of(x)
        for c, el in enumerate(s["sn"][t]):
            if el is not None:
                sn_v[t][c] = 1
                sn_el[t][c] = el
    # boundary tables
    b_src = [0] * SNAP      # at T-1: 0 x0, 1..4 tile+1 (sd_)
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

    lw = max(1, (hist - 1).bit_length())
    dw = max(1, dmax.bit_length())
    out = []
    out.append("// Generated by model/schedule.py; do not edit.\n")
    out.append("// Static 18-cycle rotation schedule of stap (boundary, tiles,\n"
               "// snapshot distribution, drain).  Tables are indexed by the\n"
               "// global cycle-in-period gc (x[0] of snapshot s is in the\n"
               "// boundary's input register at gc = 0) of the cycle in which\n"
               "// the entry is used.\n\n")
    out.append("/* verilator lint_off UNUSEDPARAM */\n")
    out.append("package stap_sched_pkg;\n\n")
    out.append("  import stap_pkg::*;\n\n")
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
    out.append(f"  // sched_ctrl cycles (gc)\n")
    out.append(f"  localparam int GC_STEP = {STEP_U % SNAP};\n")
    out.append(f"  localparam int GC_REQ = {REQ_U % SNAP};\n")
    out.append(f"  localparam int GC_X0 = {X0_LOAD % SNAP};\n")
    out.append(f"  localparam int GC_SYNC = {SYNC_U % SNAP};\n\n")
    out.append("  // tile: rot_unit input at gc (source 0 none, 1 sn_, 2 register file, 3 forward)\n")
    out.append(sv_arr2("T_IN_SRC", "logic [1:0]", in_src))
    out.append(sv_arr2("T_IN_XAD", "logic [4:0]", in_xad))
    out.append(sv_arr2("T_IN_DLY", f"logic [DLY_W-1:0]", in_dly))
    out.append("  // tile: R read (port 1) at gc, seeded when the flag first at lag is set\n")
    out.append(sv_arr2("T_RR_V", "logic", rr_v))
    out.append(sv_arr2("T_RR_AD", "logic [4:0]", rr_ad))
    out.append(sv_arr2("T_RR_LAG", "logic [LAG_W-1:0]", rr_lag))
    out.append("  // tile: write-back at gc of R (port 0) and x (port 1), sd_ return\n")
    out.append(sv_arr2("T_WB_V", "logic", wb_v))
    out.append(sv_arr2("T_WB_RAD", "logic [4:0]", wb_rad))
    out.append(sv_arr2("T_WB_LAG", "logic [LAG_W-1:0]", wb_lag))
    out.append(sv_arr2("T_WB_XV", "logic", wb_xv))
    out.append(sv_arr2("T_WB_XAD", "logic [4:0]", wb_xad))
    out.append(sv_arr2("T_WB_SD", "logic", wb_sd))
    out.append("  // tile: drain read (port 2) at gc when the flag last at lag is set\n")
    out.append(sv_arr2("T_DR_V", "logic", dr_v))
    out.append(sv_arr2("T_DR_RAD", "logic [4:0]", dr_rad))
    out.append(sv_arr2("T_DR_BAD", "logic [7:0]", dr_bad))
    out.append(sv_arr2("T_DR_LAG", "logic [LAG_W-1:0]", dr_lag))
    out.append("  // sched_ctrl: train_x element sampled into tile t's sn_ flop at gc\n")
    out.append(sv_arr2("SN_V", "logic", sn_v))
    out.append(sv_arr2("SN_EL", "logic [3:0]", sn_el))
    out.append("  // boundary: input register source loaded at gc (0 x0, t+1 tile t's sd_)\n")
    out.append(sv_arr1("B_IN_SRC", "logic [2:0]", b_src))
    out.append("  // boundary: diagonal read at gc (row, first-flag lag)\n")
    out.append(sv_arr1("B_RD_ROW", "logic [3:0]", b_rrow))
    out.append(sv_arr1("B_RD_LAG", "logic [LAG_W-1:0]", b_rlag))
    out.append("  // boundary: diagonal write at gc (valid-flag lag)\n")
    out.append(sv_arr1("B_WR_V", "logic", b_wv))
    out.append(sv_arr1("B_WR_ROW", "logic [3:0]", b_wrow))
    out.append(sv_arr1("B_WR_LAG", "logic [LAG_W-1:0]", b_wlag))
    out.append("  // boundary: diagonal drain read at gc (last-flag lag)\n")
    out.append(sv_arr1("B_DR_V", "logic", b_dv))
    out.append(sv_arr1("B_DR_ROW", "logic [3:0]", b_drow))
    out.append(sv_arr1("B_DR_LAG", "logic [LAG_W-1:0]", b_dlag))
    out.append("\nendpackage\n")
    out.append("/* verilator lint_on UNUSEDPARAM */\n")
    return "".join(out)


def report(s):
    lines = []
    lines.append(f"D={s['D']}  return latency={RETURN}  R loop={s['loop']} "
                 f"(<= {LOOP_MAX})  rot_hist max delay={s['hist_delay']}  "
                 f"flag history={s['hist']}")
    for t, td in enumerate(s["tiles"]):
        live = []
        for c in range(SNAP):
            n = len(td["rent"]) + sum(
                1 for (o, wb, rd) in td["xint"]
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
    try:
        s = build(a.row_cycles)
    except ScheduleError as e:
        print(f"schedule.py: FAIL: {e}", file=sys.stderr)
        return 1
    print(report(s))
    if not a.check:
        out = a.out or os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                    "..", "rtl", "stap_sched_pkg.sv")
        with open(out, "w") as f:
            f.write(emit(s))
        print(f"wrote {os.path.normpath(out)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
