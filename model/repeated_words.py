# Repeated-word rule: at the reset configuration the model decides every far-end word right

import argparse
import functools
import itertools
import multiprocessing
import sys

import numpy as np

from . import enrz
from .adapter_words import (LONG_FIRST, LONG_RANDOM_CYCLES, LONG_ROUNDS, LONG_RUN_CYCLES, PATTERNS, RepeatedWords,
                            blind_word, long_run_words, random_word)
from .channel import Channel
from .lane_group import LaneGroup
from .make_cases import RESET_CYCLES
from .reset_config import RESET_CONFIG
from .step_table import LEVELS, table_step

DENSE_TAPS = (3, 4, 5, 6)

# The check adds word 0x0000_0000_06DB, the neighbour word that swung the replica most
CHECK_PATTERNS = PATTERNS + ("level3",)
SEEDS = (1, 2)
NOISE = 0.3

# Random words up to this cycle after reset, then runs of repeated words. Decisions
# are judged from the same cycle on.
JUDGE_FROM = 2000
CYCLES = 20000

# Six runs of one word for 1,000 to 4,000 cycles, each followed by 1,000 random cycles.
# With the windows on, each loop draws both delays from 20 to 511. About one random
# word in 60 is blind (some wire has UI errors that move its taps and no replica),
# and in our runs only those let the taps of release 1.5 run away, so the blind
# loops draw each word again until it is.
LONG = "long"
LONG_BLIND = "long_blind"
LONG_PATTERNS = (LONG, LONG_BLIND)
LONG_SEEDS = (1, 2)
LONG_WINDOWS = (0, 3)
LONG_DELAYS = (20, 511)
LONG_CYCLES = LONG_FIRST + LONG_ROUNDS * (LONG_RUN_CYCLES[1] + LONG_RANDOM_CYCLES[1])

# The study runs both floating windows as well, since they add taps that move with the
# rest, and longer runs with more seeds. A run stops at its first wrong codeword.
STUDY_LEVELS = (2, 3, 4, 5, 6, 7, 8, 9, 10)
STUDY_STEPS = (6, 5, 4, 3, 2, 1, 0)
STUDY_SEEDS = (1, 2, 3)
STUDY_WINDOWS = (0, 3)
STUDY_CYCLES = 30000
VERIFY_SEEDS = (4, 5, 6, 7)
WINDOW_DELAYS = {"cfg_float_delay0": 40, "cfg_float_delay1": 200}

# rx_data shows the decisions on the samples of seven input cycles before
LATENCY = 7


def run_loop(job):
    """One closed loop of the model with a channel that carries far-end data alone."""
    dense_taps, step, level, pattern, seed, windows, cycles, first_only = job
    number = 1000 * dense_taps + 100 * level + 10 * (CHECK_PATTERNS + LONG_PATTERNS).index(pattern) + seed
    model = LaneGroup(dense_taps)
    channel = Channel(16, (), level, NOISE, seed=number)
    random = np.random.default_rng(number + 1)
    config = dict(RESET_CONFIG, cfg_step=step, cfg_ref_level=level, coef_index=0)
    if pattern in LONG_PATTERNS:
        delays = ()
        if windows:
            drawn = np.random.default_rng(number + 3).integers(LONG_DELAYS[0], LONG_DELAYS[1] + 1, 2)
            delays = (int(drawn[0]), int(drawn[1]))
            config.update(cfg_float_delay0=delays[0], cfg_float_delay1=delays[1], cfg_float_en=windows)
        words = "constant"
        if pattern == LONG_BLIND:
            words = functools.partial(blind_word, dense_taps=dense_taps, delays=delays)
        schedule = long_run_words(number + 2, patterns=(words,))
        cycles = schedule.end
    else:
        schedule = RepeatedWords((pattern,), number + 2, JUDGE_FROM, cycles)
        if windows:
            config.update(WINDOW_DELAYS, cfg_float_en=windows)

    judged = 0
    wrong = 0
    for offset in range(RESET_CYCLES + 2 + cycles):
        if first_only and wrong:
            break
        since = model.since_reset
        if since is not None and since >= JUDGE_FROM:
            sent = channel.far_words.pop(offset - LATENCY)
            decided = model.rx_data
            for ui in range(4):
                judged += 1
                wrong += ((sent ^ decided) >> (3 * ui)) & 7 != 0

        inputs = dict(config)
        inputs["link_rst_n"] = 0 if offset < RESET_CYCLES else 1
        inputs["afe_rx_sample"] = channel.step(offset, model.symbol_out)
        word = random_word(random)
        if since is not None:
            word = schedule.word(since, word)
        symbols = enrz.encode_adapter_word(word)
        inputs["tx_symbol"] = enrz.partition_tx_symbol(symbols, 1)
        model.advance(inputs)
    return job, judged, wrong


def run_jobs(jobs, processes):
    # Longest runs first, so that the pool ends together. A long-run loop is counted at its longest.
    ordered = sorted(jobs, key=lambda job: (-(job[6] or LONG_CYCLES), -job[0]))
    with multiprocessing.Pool(processes) as pool:
        results = pool.map(run_loop, ordered, chunksize=1)
    return {job: (judged, wrong) for job, judged, wrong in results}


def long_jobs(dense_taps, step, level, seeds, first_only=False):
    return [(dense_taps, step, level, pattern, seed, windows, None, first_only)
            for pattern in LONG_PATTERNS for windows in LONG_WINDOWS for seed in seeds]


def check(step, processes):
    level = RESET_CONFIG["cfg_ref_level"]
    jobs = [(dense_taps, step, level, pattern, seed, 0, CYCLES, False)
            for dense_taps, pattern, seed in itertools.product(DENSE_TAPS, CHECK_PATTERNS, SEEDS)]
    for dense_taps in DENSE_TAPS:
        jobs += long_jobs(dense_taps, step, level, LONG_SEEDS)
    results = run_jobs(jobs, processes)

    print("DENSE_TAPS step level pattern     windows  runs  judged  wrong")
    total_judged = 0
    total_wrong = 0
    empty_runs = 0
    groups = [(pattern, 0) for pattern in CHECK_PATTERNS]
    groups += [(pattern, windows) for pattern in LONG_PATTERNS for windows in LONG_WINDOWS]
    for dense_taps, (pattern, windows) in itertools.product(DENSE_TAPS, groups):
        counts = [results[job] for job in jobs if job[0] == dense_taps and job[3] == pattern and job[5] == windows]
        judged = sum(count[0] for count in counts)
        wrong = sum(count[1] for count in counts)
        empty_runs += sum(count[0] == 0 for count in counts)
        total_judged += judged
        total_wrong += wrong
        print("%10d %4d %5d %-11s %7d %5d %7d %6d"
              % (dense_taps, step, level, pattern, windows, len(counts), judged, wrong))

    failed = total_wrong != 0 or empty_runs != 0
    print("repeated words at step %d: %d wrong codewords in %d judged, %d runs judged nothing, %s"
          % (step, total_wrong, total_judged, empty_runs, "FAIL" if failed else "PASS"))
    return 1 if failed else 0


def study(processes):
    """Largest step at which no pattern gives a wrong codeword, per DENSE_TAPS and unit level.

    A setting's counts cover every pattern and seed, with the windows off and on. A
    failed step counts up to the first wrong codeword of each run.
    """
    settings = list(itertools.product(DENSE_TAPS, STUDY_LEVELS))
    found = {}
    above = {}
    for step in STUDY_STEPS:
        open_settings = [setting for setting in settings if setting not in found]
        if not open_settings:
            break
        jobs = [(dense_taps, step, level, pattern, seed, windows, STUDY_CYCLES, True)
                for dense_taps, level in open_settings for pattern in PATTERNS for seed in STUDY_SEEDS
                for windows in STUDY_WINDOWS]
        for dense_taps, level in open_settings:
            jobs += long_jobs(dense_taps, step, level, STUDY_SEEDS, first_only=True)
        results = run_jobs(jobs, processes)
        for dense_taps, level in open_settings:
            counts = [results[job] for job in jobs if job[0] == dense_taps and job[2] == level]
            judged = sum(count[0] for count in counts)
            wrong = sum(count[1] != 0 for count in counts)
            print("  DENSE_TAPS %d level %d step %d: %d of %d runs wrong, %d judged"
                  % (dense_taps, level, step, wrong, len(counts), judged), flush=True)
            if judged == 0 or any(count[0] == 0 for count in counts):
                raise RuntimeError("a run at DENSE_TAPS %d level %d step %d judged nothing" % (dense_taps, level, step))
            if wrong == 0:
                found[(dense_taps, level)] = (step, judged)
            else:
                above[(dense_taps, level)] = (step, judged, wrong)

    table = table_from_study({setting: found.get(setting, (None, 0))[0] for setting in settings})
    print("DENSE_TAPS level  step  judged  wrong  step above  judged  runs wrong  table")
    for dense_taps, level in settings:
        step, judged = found.get((dense_taps, level), (None, 0))
        text = "%10d %5d " % (dense_taps, level)
        text += "  none        -      -" if step is None else "%5d %7d %6d" % (step, judged, 0)
        text += "  %10d %7d %10d" % above[(dense_taps, level)] if (dense_taps, level) in above else " " * 30
        text += "  %5s" % ("-" if table[(dense_taps, level)] is None else table[(dense_taps, level)])
        print(text)
    return 0


def table_from_study(found):
    """The step table: at each setting, the smallest step found at it or at an easier one.

    More taps and a lower level make the swing larger, so a setting with no
    more taps and no lower level is easier. A step that failed at an easier
    setting is not given to a harder one, even where its own runs passed.
    """
    table = {}
    for dense_taps, level in found:
        easier = [step for (other_taps, other_level), step in found.items()
                  if other_taps <= dense_taps and other_level >= level]
        table[(dense_taps, level)] = None if None in easier else min(easier)
    return table


def verify(processes):
    """Every entry of the step table with new seeds: the check's patterns with both windows on, and long runs."""
    jobs = [(dense_taps, table_step(dense_taps, level), level, pattern, seed, 3, STUDY_CYCLES, False)
            for dense_taps in DENSE_TAPS for level in LEVELS for pattern in CHECK_PATTERNS for seed in VERIFY_SEEDS]
    for dense_taps, level in itertools.product(DENSE_TAPS, LEVELS):
        jobs += long_jobs(dense_taps, table_step(dense_taps, level), level, VERIFY_SEEDS)
    results = run_jobs(jobs, processes)

    print("DENSE_TAPS level  step  runs  judged  wrong  long runs  judged  wrong")
    failed = 0
    for dense_taps, level in itertools.product(DENSE_TAPS, LEVELS):
        counts = [results[job] for job in jobs
                  if job[0] == dense_taps and job[2] == level and job[3] not in LONG_PATTERNS]
        long_counts = [results[job] for job in jobs
                       if job[0] == dense_taps and job[2] == level and job[3] in LONG_PATTERNS]
        judged = sum(count[0] for count in counts)
        wrong = sum(count[1] for count in counts)
        long_judged = sum(count[0] for count in long_counts)
        long_wrong = sum(count[1] for count in long_counts)
        failed += wrong != 0 or long_wrong != 0 or any(count[0] == 0 for count in counts + long_counts)
        print("%10d %5d %5d %5d %7d %6d %10d %7d %6d"
              % (dense_taps, level, table_step(dense_taps, level), len(counts), judged, wrong,
                 len(long_counts), long_judged, long_wrong))
    print("step table: %d of %d entries with a wrong codeword or an empty run, %s"
          % (failed, len(DENSE_TAPS) * len(LEVELS), "FAIL" if failed else "PASS"))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="Repeated-word rule on the reference model.")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--step", type=int, default=RESET_CONFIG["cfg_step"], help="LMS step in place of the reset one")
    parser.add_argument("--study", action="store_true",
                        help="find the largest step from 6 to 0 that passes, per DENSE_TAPS and unit level")
    parser.add_argument("--verify", action="store_true",
                        help="run every entry of the step table with seeds that the study did not use")
    arguments = parser.parse_args()
    if arguments.study:
        return study(arguments.jobs)
    if arguments.verify:
        return verify(arguments.jobs)
    return check(arguments.step, arguments.jobs)


if __name__ == "__main__":
    sys.exit(main())
