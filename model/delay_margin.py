# ============================================================================
# delay_margin.py
# Delay margin bits of one client bank
# ============================================================================

from dataclasses import dataclass

FIELD_BITS = 23
FIELD_MAX = (1 << FIELD_BITS) - 1

# (D - T) x 2.4576 / 128 is 9.984 words at 520 ns and 10.003 words at 521 ns.
MARGIN_NS = 521

DELAY_RESET = 50000
STICKY_BIT = 7


def is_short(delay, transit):
    return delay < transit + MARGIN_NS


@dataclass
class Reading:
    delay_short: int
    delay_short_seen: int


class DelayMargin:
    """delay_short and delay_short_seen of one client bank, cycle by cycle.

    The inputs of step() are what the bank holds in one core cycle: the
    CONTROL.enable and DELAY registers, the partition's TRANSIT, a STICKY
    write with bit 7 set that the bank takes in that cycle, and the core
    reset. The bank samples TRANSIT into a register of its own, and the
    rules read that copy. The comparison with DELAY and the measured flag
    are registered before they set delay_short. read() gives what STATUS
    and STICKY return in the current cycle, and step() moves to the next
    one.
    """

    def __init__(self):
        self.apply_reset()

    def apply_reset(self):
        self.delay_short = 0
        self.seen = 0
        self.kept = 0
        self.sampled = 0
        self.below = False
        self.measured = False

    def read(self):
        return Reading(self.delay_short, self.seen)

    def step(self, enable, delay, transit, clear=False, reset=False):
        check_field("DELAY", delay)
        check_field("TRANSIT", transit)
        if reset:
            self.apply_reset()
            return self.read()

        # measured transit and comparison, on the bank's copy of TRANSIT
        sampled = self.sampled
        measured = bool(enable) and (self.measured or sampled != self.kept)
        below = is_short(delay, sampled)
        short_next = int(bool(enable) and self.measured and self.below)

        # sticky, an event beats a clear in the same cycle
        rise = short_next and not self.delay_short
        seen_next = int(rise or (self.seen and not clear))

        if not enable:
            self.kept = sampled
        self.sampled = transit
        self.below = below
        self.measured = measured
        self.delay_short = short_next
        self.seen = seen_next
        return self.read()


def check_field(name, value):
    if not 0 <= value <= FIELD_MAX:
        raise ValueError(f"{name} {value} is outside 23 bits")


class ClientBank:
    """The margin logic behind the CONTROL, DELAY and STICKY registers.

    A write that the bank takes in a core cycle is in its register from the
    next cycle, as the interface states for CONTROL and DELAY. A core reset
    also returns CONTROL and DELAY to their reset values.
    """

    def __init__(self):
        self.margin = DelayMargin()
        self.enable = 0
        self.delay = DELAY_RESET

    def read(self):
        return self.margin.read()

    def cycle(self, transit, control=None, delay=None, sticky=None, reset=False):
        clear = sticky is not None and bool((sticky >> STICKY_BIT) & 1)
        self.margin.step(self.enable, self.delay, transit, clear=clear, reset=reset)
        if reset:
            self.enable = 0
            self.delay = DELAY_RESET
            return self.read()
        if control is not None:
            self.enable = control & 1
        if delay is not None:
            self.delay = delay & FIELD_MAX
        return self.read()
