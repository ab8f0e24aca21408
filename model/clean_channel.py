# Clean-channel rule: with no echo and no NEXT, the model decides every far-end word right

import argparse
import copy
import itertools
import multiprocessing
import sys

import numpy as np

from . import enrz
from .channel import Channel
from .lane_group import LaneGroup
from .make_cases import BASE_CONFIG, CLEAN_NOISE, RESET_CYCLES

DENSE_TAPS = (3, 4, 5, 6)
STEPS = (4, 3)
UNIT_LEVELS = (4, 8)
LEAKS = (0, 1, 2, 6, 15)

# Decisions are judged from this cycle after reset on
JUDGE_FROM = 2000

# The leak settings share the first cycles with the leak off and then part,
# each to run on with data and noise of its own. In its part, setting 1 leaks
# every 16 cycles, setting 2 every 32 and setting 6 every 512, while setting 15
# first falls when the leak counter reaches 2^18, beyond the end of the run.
SHARED_CYCLES = 8180
PART_CYCLES = 1500

# rx_data shows the decisions on the samples of seven input cycles before
LATENCY = 7


class Loop:
    """The model in closed loop with a channel that carries far-end data alone."""

    def __init__(self, dense_taps, step, level, seed):
        self.model = LaneGroup(dense_taps)
        self.channel = Channel(16, (), level, CLEAN_NOISE, seed=seed)
        self.random = np.random.default_rng(seed + 1)
        self.config = dict(BASE_CONFIG, cfg_step=step, cfg_ref_level=level, cfg_leak=0, coef_index=0)
        self.offset = 0
        self.judged = 0
        self.wrong = 0

    def reseed(self, seed):
        self.channel.random = np.random.default_rng(seed)
        self.random = np.random.default_rng(seed + 1)

    def run(self, cycles):
        for _ in range(cycles):
            since = self.model.since_reset
            if since is not None and since >= JUDGE_FROM:
                sent = self.channel.far_words.pop(self.offset - LATENCY)
                decided = self.model.rx_data
                for ui in range(4):
                    self.judged += 1
                    self.wrong += ((sent ^ decided) >> (3 * ui)) & 7 != 0

            inputs = dict(self.config)
            inputs["link_rst_n"] = 0 if self.offset < RESET_CYCLES else 1
            inputs["afe_rx_sample"] = self.channel.step(self.offset, self.model.symbol_out)
            symbols = enrz.encode_adapter_word(int(self.random.integers(0, 1 << 48)))
            inputs["tx_symbol"] = enrz.partition_tx_symbol(symbols, 1)
            self.model.advance(inputs)
            self.offset += 1


def run_group(arguments):
    """One DENSE_TAPS, step and unit level, with each leak setting."""
    number, (dense_taps, step, level) = arguments
    seed = 1000 + 100 * number
    shared = Loop(dense_taps, step, level, seed)
    shared.run(RESET_CYCLES + SHARED_CYCLES)

    # Rows count each setting's whole run, the totals each decision once
    rows = []
    judged = shared.judged
    wrong = shared.wrong
    for part, leak in enumerate(LEAKS):
        loop = copy.deepcopy(shared)
        loop.config["cfg_leak"] = leak
        loop.reseed(seed + 10 * (part + 1))
        loop.run(PART_CYCLES)
        rows.append((dense_taps, step, level, leak, loop.judged, loop.wrong))
        judged += loop.judged - shared.judged
        wrong += loop.wrong - shared.wrong
    return rows, judged, wrong


def main():
    parser = argparse.ArgumentParser(description="Clean-channel rule on the reference model.")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    groups = list(enumerate(itertools.product(DENSE_TAPS, STEPS, UNIT_LEVELS)))
    with multiprocessing.Pool(arguments.jobs) as pool:
        results = pool.map(run_group, groups)

    print("DENSE_TAPS step level leak  judged  wrong")
    rows = [row for group_rows, _, _ in results for row in group_rows]
    for dense_taps, step, level, leak, judged, wrong in rows:
        print("%10d %4d %5d %4d %7d %6d" % (dense_taps, step, level, leak, judged, wrong))
    judged = sum(result[1] for result in results)
    wrong = sum(result[2] for result in results)
    failed = wrong != 0 or any(row[4] == 0 for row in rows)
    print("clean channel: %d wrong codewords in %d judged, %s" % (wrong, judged, "FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
