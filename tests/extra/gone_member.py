from make_cases import *

PAIRING_HOLD = 20000


# lower pages A and X of a stripe of two and their pairing pages, whose failures make A leave the
# table without a good copy in the given phase and lose X in the next, so X's rebuild must not read A
def lower_pair(case, die0, block, phase):
    lower = case.stripe(0, die0, 2, block, 0, parity_lower=False, phase=phase)
    case.latency(die0 + 1, PAIRING_HOLD)
    upper = case.stripe(1, die0, 2, block, 1, lower=False, parity_lower=False, phase=phase)
    upper.members[1].phase = phase + 1
    case.fail(upper.members[0].ppa)
    case.fail(upper.members[1].ppa)
    case.latency(die0 + 1, 300)
    return lower


def build(case):
    case.knob(KNOB_SEED, 211)
    case.knob(6, 300)
    case.init_retire([0, 1, 2], blocks=(22, 24, 25))
    case.init_retire([4], spares_per_die=0, blocks=(26,))
    case.init_retire([5], blocks=(26,))

    # A and B of a stripe of three are lost by their pairing pages' failures and abandoned as
    # unrecoverable, while the status of X's pairing page is held for 20,000 cycles
    lower = case.stripe(0, 0, 3, 22, 0, parity_lower=False)
    case.latency(0, 4000)
    case.latency(1, 4100)
    case.latency(2, PAIRING_HOLD)
    upper = case.stripe(1, 0, 3, 22, 1, lower=False, parity_lower=False)
    upper.members[2].phase = 1
    for page in upper.members:
        case.fail(page.ppa)
    case.knob(6, 300)
    case.wait(WAIT_QUIET)

    # A's rebuild ends on rb_error from X's copy
    case.knob(KNOB_READ_LATENCY, 1100)
    lower = lower_pair(case, 0, 24, 2)
    case.read_error(lower.members[1].ppa)
    case.wait(WAIT_QUIET)

    # A's rebuild times out on X's copy (CONTROL.timeout 2), and the time-out goes back to 16 before
    # X is lost, so that X's own reads have time to return
    case.ring_write(0x0100, 2)
    lower = lower_pair(case, 0, 25, 4)
    case.read_silent(lower.members[1].ppa)
    case.wait(WAIT_CYCLES, 8000)
    case.ring_write(0x0100, 16)
    case.wait(WAIT_QUIET)
    case.knob(KNOB_READ_LATENCY, 40)

    # A's pairing page finds no spare block, which frees A
    lower_pair(case, 4, 26, 6)
    case.wait(WAIT_QUIET)
