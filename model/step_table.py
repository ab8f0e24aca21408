# Largest LMS step at which repeated words give no wrong decision, by DENSE_TAPS and ref_level
#
# Written from the summary of `python3 -m model.repeated_words --study`. The
# interface specification's step table must equal it, which the model's
# self-test checks.

STEP_TABLE = {
    3: {2: 0, 3: 1, 4: 1, 5: 1, 6: 4, 7: 4, 8: 4, 9: 4, 10: 4},
    4: {2: 0, 3: 1, 4: 1, 5: 1, 6: 3, 7: 4, 8: 4, 9: 4, 10: 4},
    5: {2: 0, 3: 1, 4: 1, 5: 1, 6: 3, 7: 3, 8: 3, 9: 4, 10: 4},
    6: {2: 0, 3: 1, 4: 1, 5: 1, 6: 3, 7: 3, 8: 3, 9: 3, 10: 4},
}

LEVELS = tuple(sorted(STEP_TABLE[3]))


def table_step(dense_taps, ref_level):
    return STEP_TABLE[dense_taps][ref_level]
