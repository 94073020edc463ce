#!/usr/bin/env python3
import argparse
import sys
from collections import deque, namedtuple

import workload

ONE = 1 << 16
LANE_PLANES = 16
BRICK_SIDE = 8
VIEWS = workload.VIEWS
RAYS_PER_VIEW = workload.RAYS

# Stage numbers of I S A0 R D M1 M2 U W
STAGE_A0 = 2
STAGE_U = 7
STAGE_W = 8
HAZARD_DISTANCE = STAGE_W - STAGE_A0

CONTEXT_CHOICES = (2, 3, 4, 5, 6, 8)
POLICIES = ("slot", "rotation")
DEPTH_CHOICES = (2, 4, 8, 10, 16, 24)
SKID_ENTRIES = 2

Descriptor = namedtuple("Descriptor", "u0 v0 du dv w0 count lane mode value")
Step = namedtuple("Step", "keys last")
Result = namedtuple("Result", "steps cycles stalls")


# WORKLOADS

def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def fits_signed(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def clip_to_lanes(u_entry, v_entry, entry_plane, du, dv, mode, value):
    segments = []
    for lane in (0, 1):
        kept = []
        for plane in range(max(entry_plane, LANE_PLANES * lane), LANE_PLANES * (lane + 1)):
            u = u_entry + (plane - entry_plane) * du
            v = v_entry + (plane - entry_plane) * dv
            if -1 <= u >> 16 < BRICK_SIDE and -1 <= v >> 16 < BRICK_SIDE:
                kept.append((plane, u, v))
        if not kept:
            continue
        first_plane, u0, v0 = kept[0]
        count = kept[-1][0] - first_plane + 1
        if not (fits_signed(u0, 24) and fits_signed(v0, 24)):
            raise ValueError(f"entry point ({u0}, {v0}) does not fit signed 8.16")
        if not (fits_signed(du, 18) and fits_signed(dv, 18)):
            raise ValueError(f"increment ({du}, {dv}) does not fit signed 2.16")
        segments.append(Descriptor(u0, v0, du, dv, first_plane - LANE_PLANES * lane,
                                   count, lane, mode, value))
    return segments


def sustained_workload(backprojection):
    descriptors = []
    for fields in workload.descriptors(1 if backprojection else 0):
        descriptor = Descriptor(**fields)
        du, dv = descriptor.du, descriptor.dv
        if not (fits_signed(du, 18) and fits_signed(dv, 18)):
            raise ValueError(f"increment ({du}, {dv}) does not fit signed 2.16")
        descriptors.append(descriptor)
    return descriptors


def parallel_view_workload(repeats, backprojection):
    # Rays run along v at one voxel per plane and cross plane 16 at v = row - 0.5
    mode = 1 if backprojection else 0
    descriptors = []
    for view in range(repeats):
        for ray in range(RAYS_PER_VIEW):
            iu = ray % BRICK_SIDE
            row = ray // BRICK_SIDE + 1
            u_entry = iu * ONE + ONE // 2
            v_entry = row * ONE - ONE // 2 - LANE_PLANES * ONE
            if backprojection:
                value = signed32((ray * 2654435761 + view * 40503) % (1 << 32)) >> 12
            else:
                value = (64 * view + ray) % 256
            descriptors += clip_to_lanes(u_entry, v_entry, 0, 0, ONE, mode, value)
    return descriptors


def descriptor_word(descriptor):
    fields = (
        (descriptor.u0, 0, 24),
        (descriptor.v0, 24, 24),
        (descriptor.du, 48, 18),
        (descriptor.dv, 66, 18),
        (descriptor.w0, 84, 4),
        (descriptor.count, 88, 5),
        (descriptor.lane, 93, 1),
        (descriptor.mode, 94, 1),
        (descriptor.value, 96, 32),
    )
    word = 0
    for value, low, width in fields:
        word |= (value & ((1 << width) - 1)) << low
    return word


# FOOTPRINT KEYS

def footprint_keys(u, v, w):
    keys = [None] * 4
    u_low = u >> 16
    v_low = v >> 16
    for voxel_v in (v_low, v_low + 1):
        if not 0 <= voxel_v < BRICK_SIDE:
            continue
        for voxel_u in (u_low, u_low + 1):
            if not 0 <= voxel_u < BRICK_SIDE:
                continue
            bank = 2 * (voxel_v & 1) + (voxel_u & 1)
            address = ((w >> 1) * 4 + (voxel_v >> 1)) * 4 + (voxel_u >> 1)
            keys[bank] = address * 2 + (w & 1)
    return tuple(keys)


def same_word(read, write):
    return read is not None and write is not None and read >> 1 == write >> 1


def same_half_word(read, write):
    return read is not None and read == write


def meet(reader, writer, compare):
    return (reader is not None and writer is not None
            and any(compare(r, w) for r, w in zip(reader.keys, writer.keys)))


# ENGINE

class Lane:
    def __init__(self, contexts):
        self.queue = deque()
        self.active = [False] * contexts
        self.free_from = [0] * contexts
        self.steps_left = [0] * contexts
        self.position = [None] * contexts
        self.increment = [None] * contexts
        self.issue_pointer = 0
        self.refill_pointer = 0
        self.pipe = [None] * (STAGE_W + 1)

    def busy(self):
        return self.queue or any(self.active) or any(self.pipe)


def simulate(descriptors, contexts, policy, depth, lanes=(0, 1),
             half_words=False, stall_enabled=True, collisions=None):
    backprojection = bool(descriptors) and descriptors[0].mode == 1
    if any(d.mode != descriptors[0].mode for d in descriptors):
        raise ValueError("the model runs one mode per workload")
    if any(d.lane not in lanes for d in descriptors):
        raise ValueError("descriptor for a lane that is not modelled")
    if any(not 1 <= d.count <= LANE_PLANES for d in descriptors):
        raise ValueError("the model takes step counts of 1 to 16 only")

    engine = {lane: Lane(contexts) for lane in lanes}
    skid = deque()
    next_descriptor = 0
    first_accept = None
    last_sum = None
    last_write = None
    stalls = 0
    issued_steps = 0
    cycle = 0

    while (next_descriptor < len(descriptors) or skid
           or any(state.busy() for state in engine.values())):

        # Distance-six compare in A0 against the write in W
        compare = same_half_word if half_words else same_word
        stall = stall_enabled and any(meet(state.pipe[STAGE_A0], state.pipe[STAGE_W], compare)
                                      for state in engine.values())

        # A read beside a write to its word is undefined in the SRAM, whatever the compare
        if not stall and collisions is not None:
            if any(meet(state.pipe[STAGE_A0], state.pipe[STAGE_W], same_word)
                   for state in engine.values()):
                collisions.append(cycle)

        # W always completes
        for state in engine.values():
            if state.pipe[STAGE_W]:
                last_write = cycle

        room = {lane: len(state.queue) < depth for lane, state in engine.items()}

        if stall:
            stalls += 1
            for state in engine.values():
                state.pipe[STAGE_W] = None
        else:
            for state in engine.values():
                finishing = state.pipe[STAGE_U]
                if finishing and finishing.last:
                    last_sum = cycle + 1

                # Round-robin issue over active contexts
                issued = None
                for offset in range(contexts):
                    slot = (state.issue_pointer + offset) % contexts
                    if state.active[slot]:
                        u, v, w = state.position[slot]
                        du, dv = state.increment[slot]
                        state.steps_left[slot] -= 1
                        last = state.steps_left[slot] == 0
                        if backprojection:
                            issued = Step(footprint_keys(u, v, w), last)
                        else:
                            issued = Step((), last)
                        state.position[slot] = (u + du, v + dv, w + 1)
                        if last:
                            state.active[slot] = False
                            state.free_from[slot] = cycle + 1
                        state.issue_pointer = (slot + 1) % contexts
                        issued_steps += 1
                        break

                # Refill one free context from the lane queue
                if state.queue:
                    if policy == "slot":
                        candidates = range(contexts)
                    else:
                        candidates = (state.refill_pointer,)
                    for slot in candidates:
                        if not state.active[slot] and state.free_from[slot] <= cycle:
                            segment = state.queue.popleft()
                            state.active[slot] = True
                            state.steps_left[slot] = segment.count
                            state.position[slot] = (segment.u0, segment.v0, segment.w0)
                            state.increment[slot] = (segment.du, segment.dv)
                            state.refill_pointer = (slot + 1) % contexts
                            break

                state.pipe = [issued] + state.pipe[:STAGE_W]

        # Descriptor input, which keeps running through a stall
        if skid and room[skid[0].lane]:
            head = skid.popleft()
            engine[head.lane].queue.append(head)
        if len(skid) < SKID_ENTRIES and next_descriptor < len(descriptors):
            skid.append(descriptors[next_descriptor])
            next_descriptor += 1
            if first_accept is None:
                first_accept = cycle

        cycle += 1

    steps = sum(d.count for d in descriptors)
    if issued_steps != steps:
        raise RuntimeError(f"issued {issued_steps} steps for {steps} in the descriptors")
    end = last_write if backprojection else last_sum
    return Result(steps, end - first_accept + 1, stalls)


# REPORTS

def distance_six_pairs(contexts):
    # With every context active, context a issues at t and context (a + 6) mod C at t + 6
    pairs = []
    for first in range(contexts):
        second = (first + HAZARD_DISTANCE) % contexts
        if second == first:
            later = HAZARD_DISTANCE // contexts
            pairs.append(f"{first}-{first} ({later} step{'s' if later > 1 else ''} later)")
        else:
            pairs.append(f"{first}-{second}")
    return pairs


def figure(result, scale=1):
    return scale * result.steps / result.cycles


def one_configuration(args):
    half_words = args.hazard == "half"
    forward = simulate(sustained_workload(False), args.contexts, args.policy, args.depth)
    backward_descriptors = sustained_workload(True)
    backward = simulate(backward_descriptors, args.contexts, args.policy, args.depth,
                        half_words=half_words)
    parallel = simulate(parallel_view_workload(VIEWS, False), args.contexts, args.policy,
                        args.depth)
    single = simulate(parallel_view_workload(1, False), args.contexts, args.policy, args.depth)

    print(f"config contexts {args.contexts} policy {args.policy} depth {args.depth} "
          f"hazard {args.hazard}")
    print(f"sustained forward steps {forward.steps} cycles {forward.cycles}")
    print(f"sustained backprojection steps {backward.steps} cycles {backward.cycles} "
          f"stalls {backward.stalls}")
    print(f"parallel view once steps {single.steps} cycles {single.cycles} "
          f"rate {figure(single):.3f}")
    print(f"parallel view x{VIEWS} steps {parallel.steps} cycles {parallel.cycles} "
          f"rate {figure(parallel):.3f}")

    # Each lane alone, doubled, against the shared stall
    parallel_backward = parallel_view_workload(VIEWS, True)
    for name, descriptors in (("sustained", backward_descriptors),
                              (f"parallel view x{VIEWS}", parallel_backward)):
        both = simulate(descriptors, args.contexts, args.policy, args.depth,
                        half_words=half_words)
        print(f"{name} backprojection both lanes steps {both.steps} cycles {both.cycles} "
              f"stalls {both.stalls} rate {figure(both):.3f}")
        for lane in (0, 1):
            alone = simulate([d for d in descriptors if d.lane == lane], args.contexts,
                             args.policy, args.depth, lanes=(lane,), half_words=half_words)
            print(f"{name} backprojection lane {lane} alone steps {alone.steps} "
                  f"cycles {alone.cycles} stalls {alone.stalls} doubled {figure(alone, 2):.3f}")
    print(f"FIGURE forward_steps_per_cycle {figure(forward):.4f}")
    print(f"FIGURE backprojection_steps_per_cycle {figure(backward):.4f}")


def sweep(args):
    half_words = args.hazard == "half"
    forward_descriptors = sustained_workload(False)
    backward_descriptors = sustained_workload(True)
    parallel_descriptors = parallel_view_workload(VIEWS, False)
    parallel_backward_descriptors = parallel_view_workload(VIEWS, True)
    lane_descriptors = [[d for d in backward_descriptors if d.lane == lane] for lane in (0, 1)]

    columns = ("contexts", "policy", "depth", "forward", "backproj", "stalls",
               "parallel", "parback", "lane0x2", "lane1x2")
    widths = (8, 8, 5, 7, 8, 6, 8, 7, 7, 7)
    rule = "  ".join("=" * width for width in widths)
    print(f"hazard compare per {'half word' if half_words else 'word'}")
    print(rule)
    print("  ".join(name.ljust(width) for name, width in zip(columns, widths)))
    print(rule)

    for contexts in CONTEXT_CHOICES:
        for policy in POLICIES:
            for depth in DEPTH_CHOICES:
                forward = simulate(forward_descriptors, contexts, policy, depth)
                backward = simulate(backward_descriptors, contexts, policy, depth,
                                    half_words=half_words)
                parallel = simulate(parallel_descriptors, contexts, policy, depth)
                parallel_backward = simulate(parallel_backward_descriptors, contexts, policy,
                                             depth, half_words=half_words)
                alone = [simulate(lane_descriptors[lane], contexts, policy, depth,
                                  lanes=(lane,), half_words=half_words) for lane in (0, 1)]
                cells = (str(contexts), policy, str(depth), f"{figure(forward):.3f}",
                         f"{figure(backward):.3f}", str(backward.stalls),
                         f"{figure(parallel):.3f}", f"{figure(parallel_backward):.3f}",
                         f"{figure(alone[0], 2):.3f}",
                         f"{figure(alone[1], 2):.3f}")
                print("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)),
                      flush=True)
    print(rule)


def check(args):
    failures = []

    for name, descriptors in (("sustained", sustained_workload(True)),
                              ("parallel view", parallel_view_workload(VIEWS, True))):
        collisions = []
        simulate(descriptors, args.contexts, args.policy, args.depth,
                 half_words=args.hazard == "half", stall_enabled=not args.no_stall,
                 collisions=collisions)
        if collisions:
            failures.append(f"{name} backprojection has {len(collisions)} reads sampled beside "
                            f"a write of their word, first in cycle {collisions[0]}")

    parallel = parallel_view_workload(1, False)
    for ray in range(RAYS_PER_VIEW):
        row = ray // BRICK_SIDE + 1
        counts = [d.count for d in parallel if d.lane == 0][ray], \
            [d.count for d in parallel if d.lane == 1][ray]
        if counts != (row, 9 - row):
            failures.append(f"parallel view ray {ray} has {counts} steps")
            break

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    print("PASS no read met a same-cycle write, parallel view splits k and 9 - k")
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="Cycle-level issue and hazard model of the two-lane projector engine.")
    parser.add_argument("--contexts", type=int, default=4, choices=range(2, 9))
    parser.add_argument("--policy", choices=POLICIES, default="slot",
                        help="slot: free contexts refilled lowest first; "
                             "rotation: strict rotation refill")
    parser.add_argument("--depth", type=int, default=10, help="lane queue entries")
    parser.add_argument("--hazard", choices=("half", "word"), default="word",
                        help="granularity of the distance-six compare")
    parser.add_argument("--sweep", action="store_true")
    parser.add_argument("--pairs", action="store_true",
                        help="list the context pairs that meet at distance six")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--no-stall", action="store_true",
                        help="disable the stall, for showing that --check fails")
    parser.add_argument("--descriptors", choices=("forward", "backprojection"),
                        help="print the sustained workload's descriptor words")
    args = parser.parse_args()
    if args.depth < 1:
        parser.error("--depth must be at least 1")

    if args.pairs:
        for contexts in CONTEXT_CHOICES:
            print(f"contexts {contexts} pairs {', '.join(distance_six_pairs(contexts))}")
        return 0
    if args.descriptors:
        for descriptor in sustained_workload(args.descriptors == "backprojection"):
            print(f"{descriptor_word(descriptor):032x}")
        return 0
    if args.check:
        return check(args)
    if args.sweep:
        sweep(args)
        return 0
    one_configuration(args)
    return 0


if __name__ == "__main__":
    sys.exit(main())
