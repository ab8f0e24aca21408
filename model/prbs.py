# Training PRBS source and pattern checker, 12 bits a cycle

from collections import deque

# Recurrence b[n] = b[n - order] xor b[n - tap]
POLYNOMIALS = {15: 14, 23: 18}

# Die role -> (order sent, order expected)
DIE_ROLE_ORDERS = {0: (15, 23), 1: (23, 15)}

LOCK_CYCLES = 64
UNLOCK_ERRORS = 4
UNLOCK_WINDOW = 64
GROUP_DELAY_CYCLES = 8


class Prbs:
    def __init__(self, order):
        self.order = order
        self.tap = POLYNOMIALS[order]
        self.restart()

    def restart(self):
        # history[-1] is the newest bit; all ones at the start
        self.history = deque([1] * self.order, maxlen=self.order)

    def next_bit(self):
        bit = self.history[-self.order] ^ self.history[-self.tap]
        self.history.append(bit)
        return bit

    def next_word(self):
        # Bit 0 of the word is the oldest bit
        word = 0
        for position in range(12):
            word |= self.next_bit() << position
        return word


class TrainingSource:
    """Group g sends group 0's words delayed by 8g cycles."""

    def __init__(self, die_role):
        self.prbs = Prbs(DIE_ROLE_ORDERS[die_role][0])
        self.start()

    def start(self):
        # Called at the rising edge of train_en; delay lines start cleared
        self.prbs.restart()
        self.delay = [deque([0] * (GROUP_DELAY_CYCLES * g)) for g in range(4)]

    def next_words(self):
        word = self.prbs.next_word()
        words = []
        for group in range(4):
            line = self.delay[group]
            line.append(word)
            words.append(line.popleft())
        return words


class PrbsChecker:
    def __init__(self, die_role):
        order = DIE_ROLE_ORDERS[die_role][1]
        self.order = order
        self.tap = POLYNOMIALS[order]
        self.history = deque([0] * order, maxlen=order)
        self.clean_run = 0
        self.recent = deque(maxlen=UNLOCK_WINDOW)
        self.locked = False

    def check_word(self, word):
        error = False
        for position in range(12):
            bit = (word >> position) & 1
            if bit != self.history[-self.order] ^ self.history[-self.tap]:
                error = True
            self.history.append(bit)
        self.recent.append(error)
        self.clean_run = 0 if error else self.clean_run + 1
        if not self.locked and self.clean_run >= LOCK_CYCLES:
            self.locked = True
            self.recent.clear()
        elif self.locked and sum(self.recent) >= UNLOCK_ERRORS:
            self.locked = False
        return error
