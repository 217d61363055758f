#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco2_plan.py : nets, spares and scan joins of ECO 2
# ----------------------------------------------------------------------------
# ECO 2 adds STATUS[9] (COR_SAT) and ID version 2 in metal alone, from the
# spares of revision B. This script reads revision B's routed netlist and DEF,
# finds the nets that the change taps by their logic function (never by the
# number that synthesis gave them), takes the nearest free spares of the
# right kinds, picks the scan link that each new flop joins, and writes the
# edit as Tcl for the layout stage and as a report.

import argparse
import math
import re
import sys

import numpy as np

import netlist_logic as nl

LANES      = 8
WORDS      = 256
SEED       = 20261225
SPARE_NAME = re.compile(r"^spare_g(\d{3})_(\w+?)_(?:(smp|acq|fab)_)?(\d+)$")


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
def read_def(path):
    """Instance places and the DEF names, by plain name."""
    places = {}
    names = {}
    units = 1000.0
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    plain = match.group(1).replace("\\", "")
                    places[plain] = (int(match.group(3)) / units, int(match.group(4)) / units)
                    names[plain] = match.group(1)
    if not places:
        raise SystemExit("eco2_plan.py: no placed components in %s" % path)
    return places, names


def read_chains(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:3] != ["chain", "domain", "length"]:
            raise SystemExit("eco2_plan.py: %s is not a chain report" % path)
        for line in handle:
            words = line.split()
            if len(words) == 5:
                chains[int(words[0])] = {"domain": words[1], "length": int(words[2]),
                                         "first": words[3].replace("\\", ""), "last": words[4].replace("\\", "")}
    return chains


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# ----------------------------------------------------------------------------
# Queries by function
# ----------------------------------------------------------------------------
class Query:
    """Random words on the cone inputs of some registers' D pins."""

    def __init__(self, netlist, registers, seed):
        self.netlist = netlist
        self.rng = np.random.default_rng(seed)
        roots = [self.pin(register, "D") for register in registers]
        self.order, self.inputs = netlist.cone(roots)
        self.values = {net: netlist.source_word(net, WORDS, self.rng) for net in self.inputs}

    def pin(self, register, pin):
        instance = self.netlist.instances.get(register)
        if instance is None or pin not in instance.pins:
            raise SystemExit("eco2_plan.py: no pin %s/%s" % (register, pin))
        return instance.pins[pin]

    def random(self):
        return self.netlist.source_word("", WORDS, self.rng)

    # Register state is the inverse of its QN net
    def state(self, register):
        net = self.pin(register, "QN")
        if net not in self.values:
            self.values[net] = self.random()
        return ~self.values[net] & nl.ONES

    def set_state(self, register, word):
        self.values[self.pin(register, "QN")] = ~word & nl.ONES

    def port(self, name):
        if name not in self.values:
            self.values[name] = self.random()
        return self.values[name]

    def run(self):
        self.netlist.simulate(self.order, self.values)

    def nets(self):
        return list(self.order) + sorted(self.inputs)

    def find(self, word, polarity):
        """Nets equal to word (polarity +) or to its inverse (-)."""
        wanted = word if polarity == "+" else ~word & nl.ONES
        if not wanted.any() or not (~wanted & nl.ONES).any():
            raise SystemExit("eco2_plan.py: a query target is constant over its vectors")
        return [net for net in self.nets() if np.array_equal(self.values[net], wanted)]


def ones(word):
    return int(sum(bin(int(value)).count("1") for value in word))


def unpack(word):
    bits = np.arange(64, dtype=np.uint64)
    return ((word[:, None] >> bits[None, :]) & np.uint64(1)).astype(np.int64).reshape(-1)


def pack(bits):
    bits = bits.reshape(-1, 64).astype(np.uint64)
    return (bits << np.arange(64, dtype=np.uint64)[None, :]).sum(axis=1).astype(np.uint64)


def steer(query, literals):
    """Steers vectors to a decode given as literals (kind, name, value) of
    ports and register states. The decode holds in about half the vectors,
    and a quarter miss it by exactly one literal, so that a net that ignores
    any literal of the decode is told apart."""
    toward = (query.random() | query.random()) & nl.ONES
    near = (query.random() & ~(query.random() & query.random())) & toward & nl.ONES
    missed = query.rng.integers(0, len(literals), size=(WORDS, 64))
    for index, (kind, name, value) in enumerate(literals):
        word = query.port(name) if kind == "port" else query.state(name)
        forced = (nl.ONES if value else np.uint64(0)) ^ (near & pack(missed == index))
        word = (word & ~toward | forced & toward) & nl.ONES
        if kind == "port":
            query.values[name] = word
        else:
            query.set_state(name, word)


# Lane overflow of the subtraction at stage 9, in both directions
def lane_taps(netlist, lane):
    registers = ["u_correct.difference[%d][%d]$_DFF_P_" % (lane, bit) for bit in range(16)]
    query = Query(netlist, registers, SEED + lane)
    sample = np.zeros(WORDS * 64, dtype=np.int64)
    total = np.zeros(WORDS * 64, dtype=np.int64)
    for bit in range(12):
        sample |= unpack(query.state("u_delay_line.data_stage[7][%d]$_DFF_P_" % (12 * lane + bit))) << bit
    for bit in range(16):
        total |= unpack(query.state("u_correct.branch_sum[%d][%d]$_DFF_P_" % (lane, bit))) << bit
    query.run()
    sample = np.where(sample >= 2048, sample - 4096, sample)
    total = np.where(total >= 32768, total - 65536, total)
    difference = 16 * sample - total

    # The netlist must compute the clamped difference of the RTL
    expected = np.clip(difference, -32768, 32767) & 0xFFFF
    result = np.zeros(WORDS * 64, dtype=np.int64)
    for bit in range(16):
        result |= unpack(query.values[query.pin(registers[bit], "D")]) << bit
    if not np.array_equal(result, expected):
        raise SystemExit("eco2_plan.py: lane %d's difference is not the clamped subtraction" % lane)

    taps = {}
    for name, word in (("positive", pack(difference > 32767)), ("negative", pack(difference < -32768))):
        taps[name] = query.find(word, "-")
    return taps


# Status decode of the smp register block
def status_taps(netlist):
    flag = "u_smp_regs.conv_sat_flag$_DFFE_PP_"
    query = Query(netlist, [flag] + ["u_smp_regs.hs_rdata[%d]$_DFFE_PP_" % bit for bit in (6, 7, 8, 9)], SEED + 20)
    # Vectors steered to a STATUS access in the decode state, reads and writes
    address = 0x1008
    steer(query, [("reg", "u_smp_regs.access_address[%d]$_DFFE_PP_" % bit, (address >> bit) & 1) for bit in range(16)]
          + [("reg", "u_smp_regs.access_state[%d]$_DFFE_PP_" % bit, int(bit == 0)) for bit in range(3)])
    state = [query.state("u_smp_regs.access_state[%d]$_DFFE_PP_" % bit) for bit in range(3)]
    write = query.state("u_smp_regs.access_write$_DFFE_PP_")
    match = nl.ONES
    for bit in range(16):
        word = query.state("u_smp_regs.access_address[%d]$_DFFE_PP_" % bit)
        match = match & (word if (address >> bit) & 1 else ~word)
    decode = state[0] & ~state[1] & ~state[2]
    test_mode = query.port("test_mode")
    reset = test_mode & query.port("rst_smp_n") | ~test_mode & query.state("u_rst_smp.second_stage$_DFF_P_")
    query.run()

    taps = {}
    for name, word, polarity in (("status_write", decode & write & match & nl.ONES, "-"),
                                 ("reset", reset & nl.ONES, "+")):
        taps[name] = query.find(word, polarity)

    # The read decodes that synthesis left serve several addresses each, so
    # the STATUS read is sought as a pair of nets: read = NOT first AND second
    read = decode & ~write & match & nl.ONES
    nets = query.nets()
    taps["status_read"] = []
    for first in nets:
        low = ~query.values[first] & nl.ONES
        if (read & ~low).any():
            continue
        taps["status_read"] += [(first, second) for second in nets
                                if second != first and np.array_equal(low & query.values[second], read)]

    # The old bit 9 is 0 whenever the status read decodes
    old_bit = query.values[query.pin("u_smp_regs.hs_rdata[9]$_DFFE_PP_", "D")]
    if (old_bit & read).any():
        raise SystemExit("eco2_plan.py: hs_rdata[9]'s next state is not 0 on a STATUS read")
    return taps


# ID read of the fab register block: a pair of nets whose NOR is the read
def id_taps(netlist):
    registers = ["u_ahb_regs.rdata_q[8]$_DFFE_PP_", "u_ahb_regs.rdata_q[9]$_DFFE_PP_"]
    query = Query(netlist, registers, SEED + 30)
    # Vectors steered to a local read (HADDR 0 or 4) of the fab registers
    literals = [("port", "ahb_haddr[%d]" % bit, 0) for bit in range(16) if bit != 2]
    literals += [("port", "ahb_hsize[0]", 0), ("port", "ahb_hsize[1]", 1), ("port", "ahb_hsize[2]", 0),
                 ("port", "ahb_hsel", 1), ("port", "ahb_hready", 1), ("port", "ahb_htrans[1]", 1),
                 ("port", "ahb_hwrite", 0), ("port", "rst_fab_n", 1), ("port", "test_mode", 0),
                 ("reg", "u_rst_fab.second_stage$_DFF_P_", 1),
                 ("reg", "u_ahb_regs.state[0]$_DFFE_PP_", 0), ("reg", "u_ahb_regs.state[1]$_DFFE_PP_", 0)]
    steer(query, literals)
    query.run()

    ready = ~query.state("u_ahb_regs.state[0]$_DFFE_PP_") & ~query.state("u_ahb_regs.state[1]$_DFFE_PP_")
    test_mode = query.port("test_mode")
    reset = test_mode & query.port("rst_fab_n") | ~test_mode & query.state("u_rst_fab.second_stage$_DFF_P_")
    zero = nl.ONES
    for bit in range(16):
        zero = zero & ~query.port("ahb_haddr[%d]" % bit)
    word_size = query.port("ahb_hsize[1]") & ~query.port("ahb_hsize[0]") & ~query.port("ahb_hsize[2]")
    transfer = query.port("ahb_hsel") & query.port("ahb_hready") & query.port("ahb_htrans[1]")
    # A local read (ID or FAB_STATUS, HADDR 0 or 4) of the fab registers
    local = nl.ONES
    for bit in range(16):
        if bit != 2:
            local = local & ~query.port("ahb_haddr[%d]" % bit)
    base = reset & ready & transfer & word_size & ~query.port("ahb_hwrite")
    read = (base & zero) & nl.ONES
    local_read = (base & local) & nl.ONES
    if ones(read) < 100 or ones(local_read & ~read & nl.ONES) < 40:
        raise SystemExit("eco2_plan.py: too few ID and FAB_STATUS reads among the vectors")

    # A local read loads 0 into bit 9, and into bit 8 1 for ID and 0 for
    # FAB_STATUS, so the ID read is the local read AND the old bit 8
    bit8 = query.values[query.pin(registers[0], "D")]
    bit9 = query.values[query.pin(registers[1], "D")]
    if not np.array_equal(local_read & bit8, read) or (local_read & bit9).any():
        raise SystemExit("eco2_plan.py: a local read does not load version 1 into rdata_q[9:8]")

    nets = query.nets()
    pairs = []
    for first in range(len(nets)):
        a = query.values[nets[first]]
        for second in range(first + 1, len(nets)):
            if np.array_equal(~(a | query.values[nets[second]]) & nl.ONES, local_read):
                pairs.append((nets[first], nets[second]))
    return pairs


# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------
class Spares:
    def __init__(self, netlist, places):
        self.free = {}
        self.groups = {}
        for name, instance in netlist.instances.items():
            match = SPARE_NAME.match(name)
            if not match or match.group(2) in ("tielo",):
                continue
            group, kind, domain = match.group(1), match.group(2), match.group(3)
            if kind == "dff":
                kind = "dff_%s" % domain
            self.free.setdefault((group, kind), []).append(name)
            self.groups.setdefault(group, []).append(places[name])
        for key in self.free:
            self.free[key].sort()
        self.centres = {group: (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
                        for group, points in self.groups.items()}
        self.places = places
        self.used = []

    def take(self, kinds, target, why):
        """The nearest group with all kinds free, and a cell of each."""
        best = None
        for group, centre in self.centres.items():
            if all(len(self.free.get((group, kind), [])) >= kinds.count(kind) for kind in set(kinds)):
                gap = distance(centre, target)
                if best is None or gap < best[0]:
                    best = (gap, group)
        if best is None:
            raise SystemExit("eco2_plan.py: no group with free %s" % " ".join(kinds))
        group = best[1]
        cells = [self.free[(group, kind)].pop(0) for kind in kinds]
        for cell in cells:
            self.used.append((cell, group, why, target))
        return cells


# ----------------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------------
def centroid(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def find_taps(netlist, pick):
    """Tapped nets by key; pick chooses among equal nets. A key that no
    single net serves maps to None."""
    taps = {}

    def choose(key, candidates, anchor):
        taps[key] = pick(candidates, anchor) if candidates else None

    for lane in range(LANES):
        found = lane_taps(netlist, lane)
        anchor = "u_correct.difference[%d][15]$_DFF_P_" % lane
        choose("lane_%d_positive_n" % lane, found["positive"], anchor)
        choose("lane_%d_negative_n" % lane, found["negative"], anchor)
    status = status_taps(netlist)
    if status["status_read"]:
        taps["status_read_n"], taps["status_address"] = pick(status["status_read"], "u_smp_regs.hs_rdata[9]$_DFFE_PP_")
    else:
        taps["status_read_n"] = taps["status_address"] = None
    choose("status_write_n", status["status_write"], "u_smp_regs.conv_sat_flag$_DFFE_PP_")
    choose("smp_reset", status["reset"], "u_smp_regs.conv_sat_flag$_DFFE_PP_")
    pairs = id_taps(netlist)
    if pairs:
        taps["id_read_a"], taps["id_read_b"] = pick(pairs, "u_ahb_regs.rdata_q[9]$_DFFE_PP_")
    else:
        taps["id_read_a"] = taps["id_read_b"] = None
    return taps


# The edit as cells by role. A connection is a new net, a tap, or the QN or
# the D net of a named register.
def edit_roles():
    cells = []
    for lane in range(LANES):
        cells.append(("lane_%d_overflow" % lane, "nand2", {"A": ("tap", "lane_%d_positive_n" % lane),
                                                           "B": ("tap", "lane_%d_negative_n" % lane),
                                                           "Y": ("new", "eco2_lane_%d_overflow" % lane)}))
        cells.append(("lane_%d_flag" % lane, "dff_smp", {"D": ("new", "eco2_lane_%d_overflow" % lane),
                                                         "QN": ("new", "eco2_lane_%d_clamped_n" % lane)}))
    for pair in range(LANES // 2):
        low, high = 2 * pair, 2 * pair + 1
        cells.append(("lanes_%d%d" % (low, high), "nand2", {"A": ("new", "eco2_lane_%d_clamped_n" % low),
                                                            "B": ("new", "eco2_lane_%d_clamped_n" % high),
                                                            "Y": ("new", "eco2_lanes_%d%d_clamped" % (low, high))}))
    for quad in range(2):
        pairs = ["%d%d" % (4 * quad + 2 * k, 4 * quad + 2 * k + 1) for k in range(2)]
        cells.append(("lanes_%d_to_%d" % (4 * quad, 4 * quad + 3), "nor2",
                      {"A": ("new", "eco2_lanes_%s_clamped" % pairs[0]), "B": ("new", "eco2_lanes_%s_clamped" % pairs[1]),
                       "Y": ("new", "eco2_lanes_%d_to_%d_clear" % (4 * quad, 4 * quad + 3))}))
    cells.append(("status_read", "nor2", {"A": ("tap", "status_read_n"), "B": ("new", "eco2_cor_sat_n"),
                                          "Y": ("new", "eco2_status_9_near")}))
    cells.append(("status_mask", "nand2", {"A": ("new", "eco2_status_9_near"), "B": ("tap", "status_address"),
                                           "Y": ("new", "eco2_status_9_read_n")}))
    cells.append(("status_merge", "xnor2", {"A": ("d", "u_smp_regs.hs_rdata[9]$_DFFE_PP_"),
                                            "B": ("new", "eco2_status_9_read_n"), "Y": ("new", "eco2_status_9_next")}))
    cells.append(("valid_copy", "buf", {"A": ("qn", "u_correct.difference_valid$_SDFF_PP0_"),
                                        "Y": ("new", "eco2_stage_10_valid_n")}))
    cells.append(("clamp_event", "aoi21", {"A1": ("new", "eco2_lanes_0_to_3_clear"), "A2": ("new", "eco2_lanes_4_to_7_clear"),
                                           "B": ("new", "eco2_stage_10_valid_n"),
                                           "Y": ("new", "eco2_clamp_event")}))
    cells.append(("cor_sat", "dff_smp", {"D": ("new", "eco2_cor_sat_next"), "QN": ("new", "eco2_cor_sat_n")}))
    cells.append(("cor_sat_clear", "nor2", {"A": ("tap", "status_write_n"), "B": ("qn", "u_smp_regs.access_data[9]$_DFFE_PP_"),
                                            "Y": ("new", "eco2_cor_sat_clear")}))
    cells.append(("cor_sat_hold", "nor2", {"A": ("new", "eco2_cor_sat_n"), "B": ("new", "eco2_cor_sat_clear"),
                                           "Y": ("new", "eco2_cor_sat_hold")}))
    cells.append(("cor_sat_next_n", "oai21", {"A1": ("new", "eco2_clamp_event"), "A2": ("new", "eco2_cor_sat_hold"),
                                              "B": ("tap", "smp_reset"), "Y": ("new", "eco2_cor_sat_next_n")}))
    cells.append(("cor_sat_next", "inv", {"A": ("new", "eco2_cor_sat_next_n"), "Y": ("new", "eco2_cor_sat_next")}))
    cells.append(("local_read", "nor2", {"A": ("tap", "id_read_a"), "B": ("tap", "id_read_b"),
                                         "Y": ("new", "eco2_local_read")}))
    cells.append(("id_read", "nand2", {"A": ("new", "eco2_local_read"), "B": ("d", "u_ahb_regs.rdata_q[8]$_DFFE_PP_"),
                                       "Y": ("new", "eco2_id_read_n")}))
    for bit in (8, 9):
        cells.append(("id_bit_%d" % bit, "xnor2", {"A": ("d", "u_ahb_regs.rdata_q[%d]$_DFFE_PP_" % bit),
                                                   "B": ("new", "eco2_id_read_n"), "Y": ("new", "eco2_id_bit_%d_next" % bit)}))
    rewires = [("u_smp_regs.hs_rdata[9]$_DFFE_PP_", "D", ("new", "eco2_status_9_next")),
               ("u_ahb_regs.rdata_q[8]$_DFFE_PP_", "D", ("new", "eco2_id_bit_8_next")),
               ("u_ahb_regs.rdata_q[9]$_DFFE_PP_", "D", ("new", "eco2_id_bit_9_next"))]
    return cells, rewires


def resolve(netlist, taps, reference):
    kind, key = reference
    if kind == "new":
        return key
    if kind == "tap":
        return taps[key]
    instance = netlist.instances.get(key)
    pin = "QN" if kind == "qn" else "D"
    if instance is None or pin not in instance.pins:
        raise SystemExit("eco2_plan.py: no pin %s/%s" % (key, pin))
    return instance.pins[pin]


# Groups by role: the cells of one function sit together, nearest to the
# registers and tapped drivers that they serve
PLACEMENT = [
    ["lane_%d_overflow" % lane, "lane_%d_flag" % lane] for lane in range(LANES)
] + [["lanes_01"], ["lanes_23"], ["lanes_45"], ["lanes_67"], ["lanes_0_to_3"], ["lanes_4_to_7"],
     ["status_read", "status_mask", "status_merge"], ["valid_copy"], ["clamp_event"],
     ["cor_sat", "cor_sat_clear", "cor_sat_hold", "cor_sat_next_n", "cor_sat_next"],
     ["local_read", "id_read", "id_bit_8", "id_bit_9"]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chains-out", required=True, help="chain report of the ECO layout")
    parser.add_argument("--synth-netlist", help="synthesized netlist to take the same edit")
    parser.add_argument("--synth-output", help="edited synthesized netlist")
    parser.add_argument("--registers", required=True, help="map of the spare flops to the new RTL registers")
    args = parser.parse_args()

    cells = nl.kit_liberty(args.platform)
    netlist = nl.Netlist(args.netlist, cells)
    places, def_names = read_def(args.def_file)
    chains = read_chains(args.chains)
    spares = Spares(netlist, places)

    def where(net):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] in ("port", "const", "alias"):
            loads = netlist.loads.get(net, [])
            return centroid([places[instance.name] for instance, _ in loads]) if loads else None
        return places[driver[0].name]

    # Of equal nets, the one whose driver is nearest the anchor register
    def pick_near(candidates, anchor):
        here = places[anchor]
        if isinstance(candidates[0], tuple):
            return min(candidates, key=lambda pair: distance(where(pair[0]), here) + distance(where(pair[1]), here))
        return min(candidates, key=lambda net: distance(where(net), here) if where(net) else 1e9)

    taps = find_taps(netlist, pick_near)
    missing = [key for key, net in taps.items() if net is None]
    if missing:
        raise SystemExit("eco2_plan.py: no net of the layout serves %s" % ", ".join(missing))
    roles, rewires = edit_roles()
    by_role = dict((role, (kind, pins)) for role, kind, pins in roles)

    # Spares by role, each set of roles in the nearest group with room
    spare_of = {}
    new_nets = []
    for role, kind, pins in roles:
        for pin, reference in pins.items():
            if reference[0] == "new" and reference[1] not in new_nets:
                new_nets.append(reference[1])
    for group_roles in PLACEMENT:
        points = []
        for role in group_roles:
            for reference in by_role[role][1].values():
                if reference[0] == "new":
                    continue
                net = resolve(netlist, taps, reference)
                if where(net) is not None:
                    points.append(where(net))
        for role in group_roles:
            for reference in by_role[role][1].values():
                if reference[0] == "new":
                    for other, (kind, pins) in by_role.items():
                        if other in spare_of and reference in pins.values():
                            points.append(places[spare_of[other]])
        if not points:
            raise SystemExit("eco2_plan.py: no place for %s" % " ".join(group_roles))
        taken = spares.take([by_role[role][0] for role in group_roles], centroid(points), " ".join(group_roles))
        spare_of.update(zip(group_roles, taken))

    edits = []
    for role, kind, pins in roles:
        for pin, reference in pins.items():
            edits.append((spare_of[role], pin, resolve(netlist, taps, reference)))
    for register, pin, reference in rewires:
        edits.append((register, pin, resolve(netlist, taps, reference)))

    # Scan: each new flop takes the smp link whose detour is shortest, one new
    # flop to a chain where the detour allows, to keep the lengths even
    domain_of = chain_domains(netlist, chains)
    chain_of = {flop: index for index, chain in chains.items() for flop in chain.get("members", ())}
    links = []
    for name, instance in netlist.instances.items():
        if "SI" not in instance.pins or domain_of.get(name) != "smp":
            continue
        source = scan_source(netlist, instance.pins["SI"])
        if source is None or domain_of.get(source) != "smp":
            continue
        links.append((source, name))
    joins = []
    grown = set()
    for role, kind, pins in roles:
        if kind != "dff_smp":
            continue
        flop = spare_of[role]
        here = places[flop]
        best = None
        for before, after in links:
            detour = distance(places[before], here) + distance(here, places[after]) - distance(places[before], places[after])
            cost = detour + (1000.0 if chain_of[after] in grown else 0.0)
            if best is None or cost < best[0]:
                best = (cost, detour, before, after)
        if best is None:
            raise SystemExit("eco2_plan.py: no smp scan link for %s" % flop)
        _, detour, before, after = best
        grown.add(chain_of[after])
        joins.append((flop, before, after, detour))
        edits.append((flop, "SI", netlist.instances[after].pins["SI"]))
        edits.append((flop, "SE", netlist.instances[after].pins["SE"]))
        edits.append((after, "SI", pins["QN"][1]))

    report = ["%-20s %s" % (key, net) for key, net in sorted(taps.items())]
    write_tcl(args.tcl, edits, new_nets, def_names, spares, joins, chains, domain_of)
    write_chains(args.chains_out, args.chains, chains, joins)
    write_registers(args.registers, spare_of)
    write_report(args.report, report, spares, joins, places, where, edits, spare_of)

    if args.synth_netlist:
        synth = nl.Netlist(args.synth_netlist, cells)
        synth_taps = find_taps(synth, lambda candidates, anchor: candidates[0])
        write_synth(args.synth_netlist, args.synth_output, synth, synth_taps, roles, rewires, spare_of, netlist, taps)


# The same edit in the synthesized netlist: cells named as the spares that
# they stand for, and plain flops on the smp clock, since scan comes later
SYNTH_FLOP = "DFFHQNx1_ASAP7_75t_R"


def write_synth(source, output, synth, taps, roles, rewires, spare_of, layout, layout_taps):
    clock = synth.instances["u_correct.difference_valid$_SDFF_PP0_"].pins["CLK"]
    lines = []
    copied = {}

    # A tap that no net of the synthesized netlist serves is rebuilt there as
    # a copy of its cone in the layout, from the registers and ports of the
    # same names
    def copy_cone(net):
        order, inputs = layout.cone([net])
        for source_net in inputs:
            driver = layout.driver.get(source_net)
            if driver is None or driver[0] == "const":
                raise SystemExit("eco2_plan.py: the cone of %s starts at an undriven or constant net" % net)
            if driver[0] == "port":
                copied[source_net] = source_net
                continue
            instance, pin = driver
            twin = synth.instances.get(instance.name)
            if twin is None or pin not in twin.pins:
                raise SystemExit("eco2_plan.py: %s/%s of the layout has no twin in %s" % (instance.name, pin, source))
            copied[source_net] = twin.pins[pin]
        for layout_net in order:
            if layout_net in copied:
                continue
            driver = layout.driver[layout_net]
            if driver[0] == "alias":
                copied[layout_net] = copied[driver[1]]
                continue
            instance, pin = driver
            new_net = "eco2_copy_%d" % len(copied)
            copied[layout_net] = new_net
            cell = layout.cells[instance.master]
            connections = dict((input_pin, copied[instance.pins[input_pin]]) for input_pin in cell.inputs
                               if input_pin in instance.pins)
            connections[pin] = new_net
            body = ",\n    ".join(".%s(%s)" % (p, verilog_name(n)) for p, n in sorted(connections.items()))
            lines.append("  wire %s;" % new_net)
            lines.append("  %s eco2_copy_cell_%d (\n    %s\n  );" % (instance.master, len(copied), body))
        return copied[net]

    for key, net in list(taps.items()):
        if net is None:
            taps[key] = copy_cone(layout_taps[key])
    for role, kind, pins in roles:
        name = spare_of[role]
        master = SYNTH_FLOP if kind == "dff_smp" else layout.instances[name].master
        connections = dict((pin, resolve(synth, taps, reference)) for pin, reference in pins.items())
        if kind == "dff_smp":
            connections["CLK"] = clock
        body = ",\n    ".join(".%s(%s)" % (pin, verilog_name(net)) for pin, net in sorted(connections.items()))
        lines.append("  %s %s (\n    %s\n  );" % (master, verilog_name(name), body))
    new_nets = sorted({reference[1] for _, _, pins in roles for reference in pins.values() if reference[0] == "new"})
    with open(source) as handle:
        text = handle.read()
    for register, pin, reference in rewires:
        old = synth.instances[register].pins[pin]
        pattern = re.compile(r"(%s\s*\((?:[^;]*?))\.%s\(\s*%s\s*\)" % (re.escape(verilog_name(register)), pin, re.escape(verilog_name(old))), re.S)
        text, count = pattern.subn(lambda match: match.group(1) + ".%s(%s)" % (pin, reference[1]), text, count=1)
        if count != 1:
            raise SystemExit("eco2_plan.py: cannot rewire %s/%s in %s" % (register, pin, source))
    end = text.rindex("endmodule")
    insert = "\n".join("  wire %s;" % net for net in new_nets) + "\n" + "\n".join(lines) + "\n"
    text = text[:end] + insert + text[end:]
    with open(output, "w") as out:
        out.write(text)
    print("eco2_plan.py: %d taps rebuilt in the synthesized netlist from %d copied cells"
          % (sum(1 for net in taps.values() if net.startswith("eco2_copy_")), sum(1 for line in lines if "eco2_copy_cell_" in line)))


def verilog_name(name):
    if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", name):
        return name
    return "\\%s " % name


def scan_source(netlist, net):
    """Register that drives a scan input, through buffers and inverters."""
    for _ in range(64):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] in ("port", "const"):
            return None
        if driver[0] == "alias":
            net = driver[1]
            continue
        instance, pin = driver
        cell = netlist.cells[instance.master]
        if cell.sequential:
            return instance.name
        if len(cell.inputs) != 1:
            return None
        net = instance.pins[cell.inputs[0]]
    return None


def chain_domains(netlist, chains):
    """Domain of every scan flop, by walking each chain from its first flop."""
    next_of = {}
    for name, instance in netlist.instances.items():
        if "SI" in instance.pins:
            source = scan_source(netlist, instance.pins["SI"])
            if source is not None:
                next_of.setdefault(source, []).append(name)
    domains = {}
    for index, chain in chains.items():
        flop = chain["first"]
        count = 0
        while flop is not None and count < 100000:
            domains[flop] = chain["domain"]
            chain.setdefault("members", set()).add(flop)
            count += 1
            if flop == chain["last"]:
                break
            following = [f for f in next_of.get(flop, []) if not SPARE_NAME.match(f)]
            flop = following[0] if len(following) == 1 else None
        if count != chain["length"]:
            raise SystemExit("eco2_plan.py: chain from %s walks %d flops, the report gives %d"
                             % (chain["first"], count, chain["length"]))
    return domains


def write_chains(path, source, chains, joins):
    """The chain report with each joined flop counted in its chain."""
    grown = {}
    for flop, before, after, detour in joins:
        index = [i for i, chain in chains.items() if after in chain.get("members", ())]
        if len(index) != 1:
            raise SystemExit("eco2_plan.py: %s is on %d chains" % (after, len(index)))
        grown[index[0]] = grown.get(index[0], 0) + 1
    with open(source) as handle:
        lines = handle.read().splitlines()
    with open(path, "w") as out:
        out.write(lines[0] + "\n")
        for line in lines[1:]:
            words = line.split()
            if len(words) == 5 and int(words[0]) in grown:
                old = words[2]
                new = str(int(old) + grown[int(words[0])])
                start = line.index(old, len(words[0]) + len(words[1]))
                line = line[:start + len(old) - len(new)] + new + line[start + len(old):] if len(new) == len(old) else line.replace(old, new, 1)
            out.write(line + "\n")


# New RTL registers by role, as synthesis of the patched RTL names them
REGISTERS = dict([("lane_%d_flag" % lane, "u_correct.lane_clamped[%d]$_DFF_P_" % lane) for lane in range(LANES)]
                 + [("cor_sat", "u_smp_regs.cor_sat_flag$_DFFE_PP_")])


def write_registers(path, spare_of):
    with open(path, "w") as out:
        out.write("# Generated by flow/eco2_plan.py: spare flop, the new RTL register that it holds\n")
        for role, register in REGISTERS.items():
            out.write("%s %s\n" % (spare_of[role], register))


def tcl_word(text):
    return "{%s}" % text


def write_tcl(path, edits, new_nets, def_names, spares, joins, chains, domain_of):
    with open(path, "w") as out:
        out.write("# Generated by flow/eco2_plan.py from revision B's netlist and DEF; do not edit\n")
        for name in new_nets:
            out.write("eco2_net %s\n" % tcl_word(name))
        for instance, pin, net_name in edits:
            out.write("eco2_connect %s %s %s\n" % (tcl_word(def_names.get(instance, instance)), pin, tcl_word(net_name)))
        for cell, group, why, target in spares.used:
            out.write("eco2_used %s\n" % tcl_word(cell))
        for flop, before, after, detour in joins:
            out.write("eco2_join %s %s %s\n" % (tcl_word(def_names[flop]), tcl_word(def_names[before]), tcl_word(def_names[after])))


def write_report(path, lines, spares, joins, places, where, edits, spare_of):
    with open(path, "w") as out:
        out.write("Tapped nets, found by function\n")
        for line in lines:
            out.write("  %s\n" % line)
        out.write("\nRoles\n")
        for role, cell in spare_of.items():
            out.write("  %-20s %s\n" % (role, cell))
        out.write("\nSpares taken\n")
        out.write("  %-24s %-6s %9s %9s %8s  %s\n" % ("cell", "group", "x_um", "y_um", "gap_um", "use"))
        for cell, group, why, target in spares.used:
            place = places[cell]
            out.write("  %-24s %-6s %9.2f %9.2f %8.1f  %s\n" % (cell, "g" + group, place[0], place[1], distance(place, target), why))
        out.write("\nScan joins (flop between two links of an smp chain)\n")
        for flop, before, after, detour in joins:
            out.write("  %-24s after %s, before %s, detour %.1f um\n" % (flop, before, after, detour))
        out.write("\nConnections\n")
        for instance, pin, net_name in edits:
            out.write("  %s/%s -> %s\n" % (instance, pin, net_name))


if __name__ == "__main__":
    main()
