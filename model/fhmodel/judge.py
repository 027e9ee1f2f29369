from dataclasses import dataclass

from . import frames, mutants
from .timing import after, before, diff, in_range, s32, u32

SLOTS = 32
RELEASE_LATENCY = 640
INSERT_BOUND = 512
LANE_MARK_BYTES = 40

PARAMETER_REGISTERS = (
    "DEADLINE_OFFSET", "WINDOW_EARLY", "WINDOW_LATE", "HOLD_LIMIT", "SYMBOL_PERIOD",
    "SYMBOL_ORIGIN", "LANE_BUDGET", "LINK_PAGE_QUOTA", "EXCHANGE_PERIOD",
    "OUTLIER_LIMIT", "ESTIMATOR",
)

# values after a core reset, until the host writes the registers again
RESET_VALUES = {
    "DEADLINE_OFFSET": 5700, "WINDOW_EARLY": 3700, "WINDOW_LATE": 100, "HOLD_LIMIT": 10000,
    "SYMBOL_PERIOD": 3570, "SYMBOL_ORIGIN": 0, "LANE_BUDGET": 10694, "LINK_PAGE_QUOTA": 384,
    "EXCHANGE_PERIOD": 12500, "OUTLIER_LIMIT": 50, "ESTIMATOR": 0x4420,
}


class ParameterError(ValueError):
    pass


@dataclass
class Params:
    deadline_offset: int = 5700
    window_early: int = 3700
    window_late: int = 100
    hold_limit: int = 10000
    symbol_period: int = 3570
    symbol_origin: int = 0
    lane_budget: int = 10694
    link_page_quota: int = 384
    exchange_period: int = 5000
    outlier_limit: int = 50
    gain: int = 0x20
    acquire_count: int = 4
    loss_count: int = 4

    @classmethod
    def from_registers(cls, registers):
        missing = [name for name in PARAMETER_REGISTERS if name not in registers]
        if missing:
            raise ParameterError("registers missing: " + ", ".join(missing))
        values = {name: registers[name] for name in PARAMETER_REGISTERS}
        for name, value in values.items():
            if not isinstance(value, int) or isinstance(value, bool) or not 0 <= value <= 0xFFFFFFFF:
                raise ParameterError("register %s is not a 32-bit value" % name)
        estimator = values["ESTIMATOR"]
        params = cls(
            deadline_offset=values["DEADLINE_OFFSET"],
            window_early=values["WINDOW_EARLY"],
            window_late=values["WINDOW_LATE"],
            hold_limit=values["HOLD_LIMIT"],
            symbol_period=values["SYMBOL_PERIOD"] & 0xFFFF,
            symbol_origin=values["SYMBOL_ORIGIN"],
            lane_budget=values["LANE_BUDGET"] & 0xFFFF,
            link_page_quota=values["LINK_PAGE_QUOTA"] & 0xFFF,
            exchange_period=values["EXCHANGE_PERIOD"] & 0xFFFFF,
            outlier_limit=values["OUTLIER_LIMIT"] & 0xFFF,
            gain=estimator & 0xFF,
            acquire_count=(estimator >> 8) & 0xF,
            loss_count=(estimator >> 12) & 0xF,
        )
        if params.symbol_period < 1024:
            raise ParameterError("SYMBOL_PERIOD below 1,024")
        if not 1 <= params.acquire_count <= 14:
            raise ParameterError("acquire_count outside 1 to 14")
        if params.loss_count < 1:
            raise ParameterError("loss_count is zero")
        return params


def deadline(symbol_time, params):
    return u32(symbol_time + params.deadline_offset)


def on_schedule(symbol_time, origin, period):
    if mutants.active("schedule_unsigned"):
        return u32(symbol_time - origin) % period == 0
    return s32(symbol_time - origin) % period == 0


def symbol_number(symbol_time, origin, period):
    difference = s32(symbol_time - origin)
    if mutants.active("slot_trunc"):
        return int(difference / period)
    return difference // period


def slot(symbol_time, origin, period):
    return symbol_number(symbol_time, origin, period) % SLOTS


def window_delay(estimate):
    if mutants.active("estimate_trunc"):
        return int(estimate / 16)
    return estimate >> 4


@dataclass
class Judgement:
    late: bool
    early: bool
    expired: bool
    reason: int

    @property
    def stored(self):
        return self.reason == frames.STORED


def judge(symbol_time, arrival, params, origin, state, estimate):
    if state == frames.LINK_DISABLED and not mutants.active("disabled_judged"):
        return Judgement(False, False, False, frames.DISABLED)
    if not in_range(arrival, symbol_time):
        return Judgement(False, False, False, frames.OUT_OF_RANGE)
    if not on_schedule(symbol_time, origin, params.symbol_period):
        return Judgement(False, False, False, frames.OFF_SCHEDULE)

    due = deadline(symbol_time, params)
    delay = window_delay(estimate)
    late_edge = u32(symbol_time + delay + params.window_late)
    early_edge = u32(symbol_time + delay - params.window_early)
    expired = diff(arrival, due) >= 0 if mutants.active("deadline_edge") else after(arrival, due)
    late = diff(arrival, late_edge) >= 0 if mutants.active("late_edge") else after(arrival, late_edge)
    early = diff(arrival, early_edge) <= 0 if mutants.active("early_edge") else before(arrival, early_edge)
    if mutants.active("window_first") and not late and not early:
        expired = False
    if expired:
        result = Judgement(True, False, True, frames.EXPIRED)
    elif late:
        result = Judgement(True, False, False, frames.STORED)
    elif early:
        headroom = diff(due, arrival)
        beyond = headroom >= params.hold_limit if mutants.active("hold_edge") else headroom > params.hold_limit
        result = Judgement(False, True, False, frames.HOLD if beyond else frames.STORED)
    else:
        result = Judgement(False, False, False, frames.STORED)

    acquired = state == frames.LINK_ACQUIRED
    if mutants.active("not_acquired_stores"):
        acquired = state in (frames.LINK_ACQUIRED, frames.LINK_ACQUIRING)
    if not acquired:
        result.reason = frames.NOT_ACQUIRED
    if mutants.active("disabled_judged") and state == frames.LINK_DISABLED:
        result.reason = frames.DISABLED
    return result
