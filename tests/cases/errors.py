from make_cases import *


def build(case):
    case.knob(KNOB_SEED, 41)
    case.init_retire([6], spares_per_die=0, blocks=(3,))
    case.init_retire([0, 1, 2, 3], blocks=(4, 6, 8, 12, 16, 17, 18, 19))
    case.ring_write(0x0100, 1)
    case.knob(6, 400)

    # no spare block on die 6
    case.stripe(0, 6, 1, 3, 0)
    upper = case.stripe(1, 6, 1, 3, 1)
    case.fail(upper.members[0].ppa)
    case.wait(WAIT_QUIET)

    # the same block again, with the lower page still held by its group: its disturbance fails that
    # group, whose walk finds no spare either, so both of its pages return their buffers stale
    lower = case.stripe(2, 6, 1, 3, 2, parity_lower=False)
    upper = case.stripe(3, 6, 1, 3, 3)
    case.fail(upper.members[0].ppa)
    case.stripe(0, 6, 1, 3, 4, lower=False, partners={0: lower.members[0]}, gap=600, phase=1)
    case.wait(WAIT_QUIET)

    # a stripe member returns with rb_error
    lower = case.stripe(2, 0, 2, 4, 0)
    upper = case.stripe(3, 0, 2, 4, 1)
    case.fail(upper.members[0].ppa)
    case.read_error(lower.members[1].ppa)
    case.wait(WAIT_QUIET)

    # a stripe member answers after the timeout
    lower = case.stripe(0, 3, 2, 6, 0)
    upper = case.stripe(1, 3, 2, 6, 1)
    case.fail(upper.members[0].ppa)
    case.read_silent(lower.members[1].ppa)
    case.wait(WAIT_QUIET)

    # two lost pages of one stripe
    case.stripe(2, 1, 2, 8, 0)
    upper = case.stripe(3, 1, 2, 8, 1)
    case.fail(upper.members[0].ppa)
    case.fail(upper.members[1].ppa)
    case.wait(WAIT_QUIET)

    case.stripe(0, 4, 3, 9, 0, lower=False)
    case.wait(WAIT_QUIET)

    # a rebuild abandoned on rb_error while its parity read is still out, then eight rebuilds of
    # failed parity pages; the late page must not be taken for any of them
    case.ring_write(0x0100, 16)
    lower = case.stripe(1, 0, 2, 12, 0, parity_lower=False)
    upper = case.stripe(2, 0, 1, 12, 1)
    case.fail(upper.members[0].ppa)
    case.read_error(lower.members[1].ppa)
    case.read_delay(lower.parity.ppa, 15000)
    for number in range(8):
        die = (7 + number % 4) % 8
        stripe = case.stripe(number % 4, die, 1, 16 + number % 4, 2 + number // 4, lower=False)
        case.fail(stripe.parity.ppa)
    case.wait(WAIT_QUIET)
    case.check_register(0x0100, 16, 0xFF)
