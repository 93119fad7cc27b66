from dataclasses import dataclass

LANES_RANGE = range(3, 7)
SOLVER_CYCLES_PER_MATRIX = 40
RANK1_PAIR_CYCLES = 92
RANK2_CYCLES = 96


# STAGES OF RELEASE 3.0
# Cycles that the register stages of the 1228.8 MHz speed grade add to each step; results are
# unchanged. Releases 1.0 to 2.1 share one schedule.
SCHEDULE_RELEASES = ("2.1", "3.0")
ADDED_CYCLES = {
    "2.1": dict(start=0, phase_a=0, handoff=0, b_round=0, solver_matrix=0, drain=0,
                d_fetch=0, d_item=0, d_tail=0, last_block=0),
    "3.0": dict(start=0, phase_a=0, handoff=0, b_round=0, solver_matrix=0, drain=0,
                d_fetch=0, d_item=0, d_tail=0, last_block=0),
}


def ceil_div(a, b):
    return -(-a // b)


@dataclass(frozen=True)
class Latency:
    start: int
    phase_a: int
    handoff: int
    phases_bc: int
    drain: int
    phase_d: int
    last_block: int

    @property
    def total(self):
        return (self.start + self.phase_a + self.handoff + self.phases_bc + self.drain
                + self.phase_d + self.last_block)


def rounds(lanes):
    return 2 * ceil_div(8, lanes)


def lanes_in_last_round(lanes):
    per_half_band = ceil_div(8, lanes)
    first_slot = (per_half_band - 1) * lanes
    return min(8, first_slot + lanes) - first_slot


def latency_breakdown(hypotheses, co_users, rank1_count, rank2_count, lanes, release="3.0"):
    if release not in SCHEDULE_RELEASES:
        raise ValueError(f"schedule release must be one of {', '.join(SCHEDULE_RELEASES)}, not {release}")
    added = ADDED_CYCLES[release]
    if lanes not in LANES_RANGE:
        raise ValueError(f"LANES must be 3 to 6, not {lanes}")
    n1 = min(rank1_count, 8)
    n2 = min(rank2_count, 8)
    if n1 + n2 == 0:
        raise ValueError("a configuration without candidates is not processed")

    r = rounds(lanes)
    solver = SOLVER_CYCLES_PER_MATRIX + added["solver_matrix"]
    slot = max(32 * co_users + 10 * max(co_users, 1) + 4 + added["b_round"], solver * lanes)
    pairs = ceil_div(n1, 2)
    items = r * (RANK1_PAIR_CYCLES * pairs + RANK2_CYCLES * n2 + added["d_item"] * (pairs + n2))
    per_hypothesis = 16 + added["d_fetch"] + items + 16 + 32 + 2 * lanes + added["d_tail"]
    last_block = 1 + (5 if n1 else 0) + (9 if n2 else 0) + added["last_block"]

    return Latency(
        start=4 + added["start"],
        phase_a=16 * 16 * ceil_div(32, lanes) + added["phase_a"],
        handoff=16 + added["handoff"],
        phases_bc=hypotheses * r * slot,
        drain=solver * (lanes_in_last_round(lanes) - 1) + 8 + 100 + added["drain"],
        phase_d=hypotheses * per_hypothesis,
        last_block=last_block,
    )


def report_latency(hypotheses, co_users, rank1_count, rank2_count, lanes, release="3.0"):
    return latency_breakdown(hypotheses, co_users, rank1_count, rank2_count, lanes, release).total


LARGEST = dict(hypotheses=8, co_users=3, rank1_count=8, rank2_count=8)
