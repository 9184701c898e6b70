from make_cases import *

PARTNER_HOLD = 20000


def build(case):
    case.knob(KNOB_SEED, 181)
    case.knob(6, 300)
    case.init_retire([5, 6], blocks=(7, 8))

    # a stripe of four lower pages on dies 5 to 0, exposed once they pass
    lost = case.stripe(0, 5, 4, 7, 0)

    # their pairing pages; the first two fail, each in a group of two whose other page comes later
    upper = case.stripe(1, 5, 4, 7, 1)
    case.fail(upper.members[0].ppa)
    case.fail(upper.members[1].ppa)

    # the partner of the first completes soon, so the first walk loses the page on die 5; the
    # partner of the second is held on channel 6, and the page on die 6, disturbed by then, must be
    # neither read nor taken as passed while that group waits
    case.latency(6, PARTNER_HOLD)
    partners = case.stripe(2, 5, 4, 7, 2, lower=False, parity_lower=False,
                           partners={0: upper.members[0], 1: upper.members[1]})
    partners.members[1].phase = 1
    case.wait(WAIT_CYCLES, 200)
    case.latency(6, 300)
    case.wait(WAIT_QUIET)

    # the same in block 8, where the second failure arrives while the rebuild's reads are out and
    # its group is walked only after they have returned
    case.knob(KNOB_READ_LATENCY, 800)
    lost = case.stripe(0, 5, 4, 8, 0, phase=2)
    case.knob(KNOB_HOLD_CHANNELS, 0x40)
    case.knob(KNOB_RELEASE_ON_READ, 0x40)
    upper = case.stripe(1, 5, 4, 8, 1, phase=2)
    case.fail(upper.members[0].ppa)
    case.fail(upper.members[1].ppa)
    case.latency(6, PARTNER_HOLD)
    partners = case.stripe(2, 5, 4, 8, 2, lower=False, parity_lower=False,
                           partners={0: upper.members[0], 1: upper.members[1]}, phase=2)
    partners.members[1].phase = 3
    case.wait(WAIT_CYCLES, 200)
    case.latency(6, 300)
    case.wait(WAIT_QUIET)
    case.knob(KNOB_READ_LATENCY, 40)
