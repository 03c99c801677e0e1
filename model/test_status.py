from model import status as st


def run(aligned_trace, writes=None, resets=()):
    writes = writes or {}
    bit = st.AlignLost()
    seen = []
    for cycle, aligned in enumerate(aligned_trace):
        bit.cycle(aligned, writes.get(cycle), 0 if cycle in resets else 1)
        seen.append(bit.align_lost)
    return seen


def test_fall_sets_and_holds():
    seen = run([1, 1, 0, 0, 1, 1, 1])
    assert seen == [0, 0, 1, 1, 1, 1, 1]


def test_rise_alone_sets_nothing():
    assert run([0, 0, 1, 1, 1]) == [0] * 5


def test_clear_by_bit_1_only():
    writes = {4: 1 << st.CLEAR_COUNTERS_BIT, 5: 1 << st.CLEAR_ALIGN_LOST_BIT}
    seen = run([1, 0, 1, 1, 1, 1, 1], writes)
    assert seen == [0, 1, 1, 1, 1, 0, 0]


def test_fall_meeting_a_clear_wins():
    for clear_cycle, expected in ((2, 1), (3, 0), (1, 1)):
        seen = run([1, 1, 0, 0, 0], {clear_cycle: 1 << st.CLEAR_ALIGN_LOST_BIT})
        assert seen[-1] == expected, clear_cycle


def test_read_in_the_cycle_of_a_fall():
    bit = st.AlignLost()
    bit.cycle(1)
    assert bit.next_value(0) == 1
    assert bit.align_lost == 0


def test_hresetn_clears_and_release_is_no_fall():
    seen = run([1, 0, 0, 0, 0, 1, 1], resets=(2, 3))
    assert seen == [0, 1, 0, 0, 0, 0, 0]


def test_fall_during_hresetn_is_not_kept():
    seen = run([1, 1, 0, 0, 0], resets=(2,))
    assert seen == [0, 0, 0, 0, 0]
