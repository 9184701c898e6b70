from make_cases import *


def build(case):
    case.knob(KNOB_SEED, 21)
    case.init_retire([3], blocks=(30, 40))
    for channel in range(8):
        case.latency(channel, 300 + 110 * channel)
    case.knob(KNOB_EGRESS_STALL, 70)
    case.knob(KNOB_MAP_STALL, 110)
    case.knob(KNOB_WRITE_GAP, 30)
    case.knob(KNOB_READ_GAP, 60)

    # parity of the die-4 stripes lands on channel 3 between the die-0 stripes' data pages
    first = case.stripe(0, 4, 7, 30, 0, emit=False)
    second = case.stripe(1, 0, 7, 40, 0, emit=False)
    case.emit_interleaved([first, second])

    # the failing parity page is disturbed-pair of the first parity page (both rebuilt)
    third = case.stripe(2, 4, 7, 30, 1, emit=False)
    fourth = case.stripe(3, 0, 7, 40, 1, emit=False)
    case.fail(third.parity.ppa)
    case.emit_interleaved([third, fourth])

    # a slot reopened right after its close while its parity page is under egress back-pressure
    case.knob(KNOB_EGRESS_STALL, 200)
    fifth = case.stripe(0, 1, 2, 50, 0, lower=False, emit=False)
    sixth = case.stripe(1, 5, 2, 60, 0, lower=False, emit=False)
    case.emit_interleaved([fifth, sixth])
    case.stripe(0, 1, 2, 50, 1, lower=False)
    case.knob(KNOB_EGRESS_STALL, 70)
    case.stripe(2, 5, 2, 60, 1, lower=False)
    case.wait(WAIT_QUIET)

    # one-page stripes whose parity statuses return before the next data page's status
    case.knob(KNOB_EGRESS_STALL, 0)
    case.knob(KNOB_MAP_STALL, 0)
    case.latency(0, 700)
    case.latency(1, 300)
    for number in range(6):
        case.stripe(number % 4, 0, 1, 70, number, lower=False)
    case.wait(WAIT_QUIET)

    # statuses held on four channels until 28 one-page stripes have been issued, then returned
    # as fast as the channels allow
    case.latency(0, 300)
    case.knob(KNOB_HOLD_CHANNELS, 0x0F)
    for number in range(28):
        case.stripe(number % 4, 2 * (number % 2), 1, 80 + number // 32, number % 32, lower=False)
    case.wait(WAIT_CYCLES, 2000)
    case.knob(KNOB_HOLD_CHANNELS, 0)
    case.wait(WAIT_QUIET)
