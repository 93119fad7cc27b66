import argparse
import dataclasses

from .schedule import LANES_RANGE, LARGEST, latency_breakdown


def main():
    parser = argparse.ArgumentParser(prog="python3 -m model",
                                     description="Report latency of the largest configuration.")
    parser.add_argument("--lanes", type=int, default=4, choices=list(LANES_RANGE))
    parser.add_argument("--breakdown", action="store_true", help="print each step of the schedule")
    args = parser.parse_args()

    latency = latency_breakdown(lanes=args.lanes, **LARGEST)
    if args.breakdown:
        for field in dataclasses.fields(latency):
            print(f"{field.name:12s} {getattr(latency, field.name):7d}")
    print(f"report_latency_cycles {latency.total}")


if __name__ == "__main__":
    main()
