#!/usr/bin/env python3

import itertools
import sys

CORE_RESET_CLK_EDGES = 16
CORE_RESET_RING_EDGES = 4
RING_RESET_CLK_EDGES = 16
RING_RESET_RING_EDGES = 4
CLK_EDGES_PER_RING_EDGE = 3

# ring_down, ring_cleared, ring_ack, first stage (core_down, core_ack), second stage
RING_RESET = (1, 0, 0, 0, 0, 0, 0)
# core_down, core_cleared, core_ack, first stage (ring_down, ring_ack), second stage
CORE_RESET = (1, 0, 0, 0, 0, 0, 0)

# Names in response_single_node.sv, in the order of the observed tuple
NAMES = [
    "ring_down", "ring_cleared", "ring_ack", "ring_first_stage[1]", "ring_first_stage[0]",
    "ring_sees_core_down", "ring_sees_core_ack",
    "core_down", "core_cleared", "core_ack", "core_first_stage[1]", "core_first_stage[0]",
    "core_sees_ring_down", "core_sees_ring_ack",
    "core_pointers_zero", "ring_pointers_zero", "pointers_match",
    "core_view_fresh[0]", "core_view_fresh[1]", "ring_view_fresh[0]", "ring_view_fresh[1]",
    "ring_rst_n", "rst_n", "ring_up", "core_up", "ring_clear", "core_clear",
    "core_reset_clk_edges >= 5'd1", "core_reset_clk_edges >= 5'd2", "core_reset_clk_edges >= 5'd3",
    "core_reset_clk_edges >= 5'd16",
    "core_reset_ring_edges >= 3'd1", "core_reset_ring_edges >= 3'd2", "core_reset_ring_edges >= 3'd3",
    "core_reset_ring_edges >= 3'd4",
    "ring_reset_clk_edges >= 5'd1", "ring_reset_clk_edges >= 5'd2", "ring_reset_clk_edges >= 5'd3",
    "ring_reset_clk_edges >= 5'd16",
    "ring_reset_ring_edges >= 3'd1", "ring_reset_ring_edges >= 3'd2", "ring_reset_ring_edges >= 3'd3",
    "ring_reset_ring_edges >= 3'd4",
    "last_ring_rst_n", "last_rst_n", "core_pointers_set", "ring_pointers_set",
    "core_sample_current[0]", "core_sample_current[1]",
    "ring_sample_current[0]", "ring_sample_current[1]",
    "clk_edges_seen >= 2'd1", "clk_edges_seen >= 2'd2", "clk_edges_seen >= 2'd3",
    "ring_quiet",
]


def steps(state):
    """Yield (observed values, next state) for every input choice."""
    (ring, core, core_zero, ring_zero, match, core_fresh, ring_fresh, last_ring_rst_n,
     last_rst_n, core_clk, core_ring, ring_clk, ring_ring, core_set, ring_set,
     core_current, ring_current, clk_edges, ring_quiet) = state

    for ring_rst_n, rst_n, ring_edge, clk_edge in itertools.product((0, 1), repeat=4):
        # INTERFACE
        if not (ring_edge or clk_edge):
            continue
        if ring_edge and (clk_edge or clk_edges < CLK_EDGES_PER_RING_EDGE):
            continue
        if rst_n and not last_rst_n and not (
                core_clk >= CORE_RESET_CLK_EDGES and core_ring >= CORE_RESET_RING_EDGES):
            continue
        if ring_rst_n and not last_ring_rst_n and not (
                ring_clk >= RING_RESET_CLK_EDGES and ring_ring >= RING_RESET_RING_EDGES):
            continue

        # FLAGS AS SEEN IN THIS STEP
        ring_seen = ring if ring_rst_n else RING_RESET
        core_seen = core if rst_n else CORE_RESET
        r_down, r_cleared, r_ack, r_first_down, r_first_ack, r_sees_down, r_sees_ack = ring_seen
        c_down, c_cleared, c_ack, c_first_down, c_first_ack, c_sees_down, c_sees_ack = core_seen
        ring_clear = r_sees_down | (r_down & r_sees_ack)
        ring_up = 1 - (r_down | r_ack | r_sees_down)
        core_clear = c_sees_down | (c_down & c_sees_ack)
        core_up = 1 - (c_down | c_ack | c_sees_down)
        ring_start = int(not ring_rst_n and last_ring_rst_n)
        core_start = int(not rst_n and last_rst_n)
        core_fresh_seen = tuple(bit & rst_n for bit in core_fresh)
        ring_fresh_seen = tuple(bit & ring_rst_n for bit in ring_fresh)
        core_current_seen = tuple(bit & rst_n & (1 - ring_start) for bit in core_current)
        ring_current_seen = tuple(bit & ring_rst_n & (1 - core_start) for bit in ring_current)

        observed = ring_seen + core_seen + (
            core_zero, ring_zero, match) + core_fresh_seen + ring_fresh_seen + (
            ring_rst_n, rst_n, ring_up, core_up, ring_clear, core_clear,
            int(core_clk >= 1), int(core_clk >= 2), int(core_clk >= 3),
            int(core_clk >= CORE_RESET_CLK_EDGES),
            int(core_ring >= 1), int(core_ring >= 2), int(core_ring >= 3),
            int(core_ring >= CORE_RESET_RING_EDGES),
            int(ring_clk >= 1), int(ring_clk >= 2), int(ring_clk >= 3),
            int(ring_clk >= RING_RESET_CLK_EDGES),
            int(ring_ring >= 1), int(ring_ring >= 2), int(ring_ring >= 3),
            int(ring_ring >= RING_RESET_RING_EDGES),
            last_ring_rst_n, last_rst_n, core_set, ring_set) + core_current_seen + (
            ring_current_seen) + (
            int(clk_edges >= 1), int(clk_edges >= 2), int(clk_edges >= 3), ring_quiet)

        # HANDSHAKE REGISTERS
        ring_next = (r_down & (1 - r_cleared), r_down & (r_sees_ack | r_sees_down), r_sees_down,
                     c_down, c_ack, r_first_down, r_first_ack)
        core_next = (c_down & (1 - c_cleared), c_down & (c_sees_ack | c_sees_down), c_sees_down,
                     r_down, r_ack, c_first_down, c_first_ack)
        ring_after = ring_next if ring_edge else ring_seen
        core_after = core_next if clk_edge else core_seen
        if not ring_rst_n:
            ring_after = RING_RESET
        if not rst_n:
            core_after = CORE_RESET

        # POINTER GHOSTS
        core_clears = clk_edge and rst_n and core_clear
        ring_clears = ring_edge and ring_rst_n and ring_clear
        core_clears_moved = core_clears and not core_zero
        ring_clears_moved = ring_clears and not ring_zero

        if core_clears and ring_clears:
            match_after = 1
        elif ring_clears:
            match_after = core_zero
        elif core_clears_moved:
            match_after = ring_zero
        elif core_clears:
            match_after = int(match or ring_zero)
        else:
            match_after = match

        ring_kept = (not ring_clears_moved) or ring_zero
        core_kept = (not core_clears_moved) or core_zero
        if not rst_n:
            core_fresh_after = (0, 0)
        elif clk_edge:
            core_fresh_after = (int(ring_set and ring_kept),
                                int(core_fresh_seen[0] and ring_kept and not core_clears_moved))
        elif ring_clears_moved and not ring_zero:
            core_fresh_after = (0, 0)
        else:
            core_fresh_after = core_fresh
        if not ring_rst_n:
            ring_fresh_after = (0, 0)
        elif ring_edge:
            ring_fresh_after = (int(core_set and core_kept),
                                int(ring_fresh_seen[0] and core_kept and not ring_clears_moved))
        elif core_clears_moved and not core_zero:
            ring_fresh_after = (0, 0)
        else:
            ring_fresh_after = ring_fresh

        if not rst_n:
            core_current_after = (0, 0)
        elif clk_edge:
            core_current_after = (1, int(core_current[0] and not ring_start))
        elif ring_start:
            core_current_after = (0, 0)
        else:
            core_current_after = core_current
        if not ring_rst_n:
            ring_current_after = (0, 0)
        elif ring_edge:
            ring_current_after = (1, int(ring_current[0] and not core_start))
        elif core_start:
            ring_current_after = (0, 0)
        else:
            ring_current_after = ring_current

        # A side's pointers move only while it is up. The core side can only
        # follow words and reads that the ring side gave it since its clear.
        if clk_edge and rst_n and core_clear:
            core_zero_choices = [1]
        elif clk_edge and rst_n and core_up and not (core_zero and ring_quiet):
            core_zero_choices = [0, 1]
        else:
            core_zero_choices = [core_zero]
        if ring_edge and ring_rst_n and ring_clear:
            ring_zero_choices = [1]
        elif ring_edge and ring_rst_n and ring_up:
            ring_zero_choices = [0, 1]
        else:
            ring_zero_choices = [ring_zero]

        # RESET COUNTERS
        core_clk_after = 0 if rst_n else min(core_clk + clk_edge, CORE_RESET_CLK_EDGES)
        core_ring_after = 0 if rst_n else min(core_ring + ring_edge, CORE_RESET_RING_EDGES)
        ring_clk_after = 0 if ring_rst_n else min(ring_clk + clk_edge, RING_RESET_CLK_EDGES)
        ring_ring_after = 0 if ring_rst_n else min(ring_ring + ring_edge, RING_RESET_RING_EDGES)
        clk_edges_after = 0 if ring_edge else min(clk_edges + clk_edge, CLK_EDGES_PER_RING_EDGE)

        core_set_after = int(core_set or core_clears)
        ring_set_after = int(ring_set or ring_clears)
        if ring_clears:
            ring_quiet_after = 1
        elif ring_edge and ring_rst_n and ring_up:
            ring_quiet_after = 0
        else:
            ring_quiet_after = ring_quiet

        for core_zero_after in core_zero_choices:
            for ring_zero_after in ring_zero_choices:
                yield observed, (
                    ring_after, core_after, core_zero_after, ring_zero_after, match_after,
                    core_fresh_after, ring_fresh_after, ring_rst_n, rst_n,
                    core_clk_after, core_ring_after, ring_clk_after, ring_ring_after,
                    core_set_after, ring_set_after, core_current_after, ring_current_after,
                    clk_edges_after, ring_quiet_after)


def reachable():
    """Observed values of every step reachable from power-up, both resets low."""
    start = []
    for ring in itertools.product((0, 1), repeat=7):
        for core in itertools.product((0, 1), repeat=7):
            for core_zero, ring_zero in itertools.product((0, 1), repeat=2):
                start.append((ring, core, core_zero, ring_zero, 0, (0, 0), (0, 0), 0, 0,
                              0, 0, 0, 0, 0, 0, (0, 0), (0, 0), 0, 0))
    seen = set(start)
    frontier = list(start)
    observed = set()
    while frontier:
        found = []
        for state in frontier:
            for values, following in steps(state):
                observed.add(values)
                if following not in seen:
                    seen.add(following)
                    found.append(following)
        frontier = found
    return observed


def clauses(observed, longest=4):
    """Clauses of up to `longest` literals true in every observed tuple, none implied by a shorter one."""
    count = len(NAMES)
    points = list(observed)
    everything = (1 << len(points)) - 1
    high = [0] * count
    low = [0] * count
    for index, point in enumerate(points):
        for variable in range(count):
            if point[variable]:
                high[variable] |= 1 << index
            else:
                low[variable] |= 1 << index
    valid = set()
    kept = []
    for size in range(1, longest + 1):
        for variables in itertools.combinations(range(count), size):
            for signs in itertools.product((0, 1), repeat=size):
                clause = tuple(zip(variables, signs))
                covered = 0
                for variable, sign in clause:
                    covered |= high[variable] if sign else low[variable]
                if covered != everything:
                    continue
                implied = any(part in valid for length in range(1, size)
                              for part in itertools.combinations(clause, length))
                valid.add(clause)
                if not implied:
                    kept.append(clause)
    return kept


def literal(variable, sign):
    name = NAMES[variable]
    if " " in name:
        name = f"({name})"
    return name if sign else f"!{name}"


def main():
    # Every clause becomes an assertion of the proof, so a fault in this model
    # shows as a failed proof and never as a false pass.
    kept = clauses(reachable())
    print(f"  logic [{len(kept) - 1}:0] handshake_clause;")
    print()
    for index, clause in enumerate(kept):
        terms = " || ".join(literal(variable, sign) for variable, sign in clause)
        print(f"  assign handshake_clause[{index}] = {terms};")
    print(f"{len(kept)} handshake clauses", file=sys.stderr)


if __name__ == "__main__":
    main()
