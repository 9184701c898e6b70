from make_cases import *


def build(case):
    case.knob(KNOB_SEED, 7)
    case.init_retire([1, 2, 3, 4], blocks=(9,))
    case.knob(6, 400)
    case.latency(4, 3000)
    case.stripe(0, 1, 3, 9, 0)
    pairing = case.stripe(1, 1, 3, 9, 1)
    case.fail(pairing.parity.ppa)
    case.read_error(pairing.members[0].ppa)
    case.wait(WAIT_QUIET)
    case.ring_read(0x0114, 0, 0x1FF)
