#!/usr/bin/env python3
# ==========================================================================
# studies.py : error-rate, Chase, held and pass studies
# ==========================================================================

import argparse
import sys

import numpy as np

import ebro
from channel import sigma_for_error_rate
from stream import Line, Stream, decoded_errors, run

FIRST_CHUNK = 14


def traffic(error_rate, chunks, seed):
    line = Line(seed=seed, sigma=sigma_for_error_rate(error_rate))
    stream = Stream(seed=seed)
    stream.reset(48)
    stream.chunks(line, chunks)
    stream.idle(48)
    return line, stream


def measure(error_rate, chunks, seed, decoders=3, ctrl=3, idealized=False):
    line, stream = traffic(error_rate, chunks, seed)
    model, outputs, registers = run(stream, decoders=decoders, ctrl=ctrl,
                                    idealized_chase=idealized)
    sent = np.concatenate([real.reshape(-1) for real in line.sent[FIRST_CHUNK:]])
    received = np.concatenate([signs.reshape(-1) for signs in line.signs[FIRST_CHUNK:]])
    errors, compared = decoded_errors(stream, outputs, model.slots, first_chunk=FIRST_CHUNK)
    return {
        "input": float(np.mean(sent != received)),
        "errors": errors,
        "compared": compared,
        "registers": registers,
        "statistics": model.statistics,
        "model": model,
    }


def rate(errors, compared):
    if errors == 0:
        return "< %.1e" % (1.0 / compared)
    return "%.2e" % (errors / compared)


# --------------------------------------------------------------------------
# Studies
# --------------------------------------------------------------------------

def study_error_rate(arguments):
    print("%-8s %-9s %-22s %-22s %-22s %-22s" % (
        "target", "input", "D=3", "D=3 no Chase", "D=3 ideal Chase", "D=4"))
    for target in arguments.rates:
        cells = []
        measured = None
        for decoders, ctrl, idealized in ((3, 3, False), (3, 1, False), (3, 3, True), (4, 3, False)):
            result = measure(target, arguments.chunks, arguments.seed, decoders, ctrl, idealized)
            measured = result["input"]
            cells.append("%s (%d)" % (rate(result["errors"], result["compared"]), result["errors"]))
        print("%-8.4f %-9.5f %-22s %-22s %-22s %-22s" % (target, measured, *cells))


def study_held(arguments):
    print("%-3s %-8s %-9s %-6s %-10s %-9s %-8s %-7s %-7s %-7s" % (
        "D", "target", "input", "HELD", "per chunk", "credits", "slots", "local",
        "rmw use", "queue"))
    for decoders in (3, 4):
        for target in arguments.rates:
            result = measure(target, arguments.chunks, arguments.seed, decoders)
            statistics = result["statistics"]
            held = result["registers"][6]
            periods = arguments.chunks - 1
            use = statistics["rmw_starts"] / (4 * 16.0 * periods)
            print("%-3d %-8.4f %-9.5f %-6d %-10.2f %-9d %-8d %-7d %-7.3f %-7d" % (
                decoders, target, result["input"], held, held / periods,
                statistics["held_credits"], statistics["held_slots"], statistics["held_local"],
                use, statistics["queue_peak"]))


def study_chase(arguments):
    print("%-8s %-9s %-7s %-8s %-8s %-9s %-8s %-9s %-8s %-8s" % (
        "target", "input", "STALLS", "commits", "w = 0", "no entry", "flag", "oversize",
        "rules", "no cand"))
    for target in arguments.rates:
        result = measure(target, arguments.chunks, arguments.seed, arguments.decoders)
        statistics = result["statistics"]
        registers = result["registers"]
        print("%-8.4f %-9.5f %-7d %-8d %-8d %-9d %-8d %-9d %-8d %-8d" % (
            target, result["input"], registers[7], registers[8],
            statistics["scoreboard_drops"], statistics["drop_no_entry"], statistics["drop_flag"],
            statistics["drop_oversize"], statistics["drop_rules"],
            statistics["chase_no_candidate"]))


def study_credits(arguments):
    print("%-8s %-9s %-22s %-6s %-9s %-8s %-7s %-8s %-6s" % (
        "target", "input", "D=3", "HELD", "credits", "slots", "local", "spreads", "field"))
    for target in arguments.rates:
        result = measure(target, arguments.chunks, arguments.seed)
        statistics = result["statistics"]
        cell = "%s (%d)" % (rate(result["errors"], result["compared"]), result["errors"])
        print("%-8.4f %-9.5f %-22s %-6d %-9d %-8d %-7d %-8d %-6d" % (
            target, result["input"], cell, result["registers"][6], statistics["held_credits"],
            statistics["held_slots"], statistics["held_local"], len(statistics["credit_spread"]),
            statistics["credit_field_peak"]))


def study_passes(arguments):
    for decoders in (3, 4):
        window = 2 * decoders
        result = measure(0.006, arguments.chunks, arguments.seed, decoders)
        counts = result["model"].decode_counts
        inside = {key: value for key, value in counts.items()
                  if 7 <= key[0] <= arguments.chunks - window - 1}
        passes = sorted(set(inside.values()))
        print("D=%d W=%d rows %d passes seen %s" % (decoders, window, len(inside), passes))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("study", choices=("error_rate", "held", "chase", "passes", "credits"))
    parser.add_argument("--chunks", type=int, default=160)
    parser.add_argument("--seed", type=int, default=31)
    parser.add_argument("--rates", type=float, nargs="+",
                        default=[0.004, 0.006, 0.008, 0.010, 0.012])
    parser.add_argument("--decoders", type=int, default=3, choices=(3, 4),
                        help="decoders per lane of the Chase study")
    parser.add_argument("--credits", type=int, default=ebro.CREDITS,
                        help="credits and queue share for each pair of lanes")
    parser.add_argument("--no-credit-spread", action="store_true",
                        help="return all freed credits at once, a measurement only")
    arguments = parser.parse_args()

    ebro.CREDITS = arguments.credits
    ebro.QUEUE_SHARE = arguments.credits
    ebro.CREDIT_SPREAD = not arguments.no_credit_spread
    {"error_rate": study_error_rate, "held": study_held, "chase": study_chase,
     "passes": study_passes, "credits": study_credits}[
        arguments.study](arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
