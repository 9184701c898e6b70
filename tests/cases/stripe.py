from make_cases import *

CLAIM_SPACING = 2400


def build(case):
    case.knob(KNOB_SEED, 111)
    case.init_retire([0, 1], blocks=(20,))
    case.init_retire([4, 5], blocks=(30,))
    case.init_retire([3], spares_per_die=0, blocks=(60,))

    # block 31 of die 4 is marked bad by software, with no spare entry recording it
    word, bit = bitmap_index(4, 31)
    case.ring_write(0x1000 + 4 * word, 1 << bit)
    case.bitmap[word] = 1 << bit

    case.knob(6, 300)

    # a rebuild waits on a stripe-mate whose failed group is queued behind it, and the stripe-mate
    # fails again at its spare address, so its record is overwritten before the rebuild reads it
    case.latency(1, 1500)
    lost = case.stripe(0, 0, 2, 20, 0, parity_lower=False)
    mate = lost.members[1]
    case.fail(mate.ppa)
    case.fail(ppa_of(1, SPARE_BASE_BLOCK, 0))

    # the lost page shares its group with a later page, and its rebuilt program fails, which must
    # fail it alone
    case.stripe(2, 0, 1, 20, 2, lower=False, partners={0: lost.members[0]})
    case.fail(ppa_of(0, SPARE_BASE_BLOCK, 0))
    upper = case.stripe(1, 0, 1, 20, 1)
    case.fail(upper.members[0].ppa)
    case.wait(WAIT_QUIET)
    case.latency(1, 300)

    # a page of the stripe fails while the rebuild's reads are out; the rebuild waits again and
    # reads the relocated page once it has passed
    case.knob(KNOB_READ_LATENCY, 800)
    lost = case.stripe(2, 4, 2, 30, 0, parity_lower=False)
    case.wait(WAIT_CYCLES, 1500)
    case.knob(KNOB_HOLD_CHANNELS, 0x20)
    case.knob(KNOB_RELEASE_ON_READ, 0x20)
    case.stripe(3, 5, 1, 30, 2, lower=False, partners={0: lost.members[1]})
    case.fail(ppa_of(5, 30, 2))
    upper = case.stripe(0, 4, 1, 30, 1)
    case.fail(upper.members[0].ppa)
    case.wait(WAIT_QUIET)
    case.knob(KNOB_READ_LATENCY, 40)
    case.knob(KNOB_EXPECT_READS, 8)

    # the pairing page of an exposed page finds no spare and leaves the table, which ends the
    # exposure (OCCUPANCY returns to zero)
    case.stripe(1, 3, 1, 60, 0, parity_lower=False)
    upper = case.stripe(2, 3, 1, 60, 1)
    case.fail(upper.members[0].ppa)
    case.wait(WAIT_QUIET)

    # a failure in a block whose bit is already set, without a spare entry recording the block,
    # counts as no spare
    stripe = case.stripe(3, 4, 1, 31, 0, lower=False)
    case.fail(stripe.members[0].ppa)
    case.wait(WAIT_QUIET)

    # a rebuild waits for a bank while four stripes are open, and the pairing page of its stripe-mate
    # fails in that wait; the claim must give way to that failure, so that the stripe-mate, still
    # held by its group, is relocated before the rebuild reads it; taking the claim instead lets the
    # group complete first, and the rebuild ends as unrecoverable; the read timeout is cut to 2,048
    # cycles, so that a claim given up without clearing the rebuild's wait times out and sets
    # ERRORS.read_timeout before the next claim
    case.ring_write(0x0100, 2)
    case.knob(KNOB_READ_LATENCY, 800)
    case.latency(5, 1200)
    lost = case.stripe(0, 4, 1, 26, 0, parity_lower=False, phase=1)
    mate = lost.members[0]
    case.fail(lost.parity.ppa)
    case.knob(KNOB_HOLD_CHANNELS, 0x10)
    upper = case.stripe(1, 4, 2, 26, 1, lower=False, emit=False)
    partner = case.stripe(2, 4, 2, 26, 2, lower=False, partners={0: mate}, emit=False, phase=1)
    third = case.stripe(3, 0, 2, 27, 0, lower=False, emit=False)
    fourth = case.stripe(0, 0, 2, 28, 0, lower=False, emit=False)
    case.fail(upper.members[0].ppa)
    case.emit([upper.members[0], partner.members[0], third.members[0], fourth.members[0]])
    case.knob(KNOB_STATUS_SPACING, CLAIM_SPACING)
    case.knob(KNOB_HOLD_CHANNELS, 0)
    case.emit([upper.members[1], partner.members[1], third.members[1], fourth.members[1]])
    case.knob(KNOB_STATUS_SPACING, 8)
    case.latency(5, 300)
    case.wait(WAIT_QUIET)
    case.knob(KNOB_READ_LATENCY, 40)
    case.ring_write(0x0100, 16)
