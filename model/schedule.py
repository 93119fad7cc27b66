from dataclasses import dataclass

LANES_RANGE = range(3, 7)
SOLVER_CYCLES_PER_MATRIX = 40
RANK1_PAIR_CYCLES = 92
RANK2_CYCLES = 96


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


def latency_breakdown(hypotheses, co_users, rank1_count, rank2_count, lanes):
    if lanes not in LANES_RANGE:
        raise ValueError(f"LANES must be 3 to 6, not {lanes}")
    n1 = min(rank1_count, 8)
    n2 = min(rank2_count, 8)
    if n1 + n2 == 0:
        raise ValueError("a configuration without candidates is not processed")

    r = rounds(lanes)
    slot = max(32 * co_users + 10 * max(co_users, 1) + 4, SOLVER_CYCLES_PER_MATRIX * lanes)
    pairs = ceil_div(n1, 2)
    per_hypothesis = 16 + r * (RANK1_PAIR_CYCLES * pairs + RANK2_CYCLES * n2) + 16 + 32 + 2 * lanes
    last_block = 1 + (5 if n1 else 0) + (9 if n2 else 0)

    return Latency(
        start=4,
        phase_a=16 * 16 * ceil_div(32, lanes),
        handoff=16,
        phases_bc=hypotheses * r * slot,
        drain=SOLVER_CYCLES_PER_MATRIX * (lanes_in_last_round(lanes) - 1) + 8 + 100,
        phase_d=hypotheses * per_hypothesis,
        last_block=last_block,
    )


def report_latency(hypotheses, co_users, rank1_count, rank2_count, lanes):
    return latency_breakdown(hypotheses, co_users, rank1_count, rank2_count, lanes).total


LARGEST = dict(hypotheses=8, co_users=3, rank1_count=8, rank2_count=8)
