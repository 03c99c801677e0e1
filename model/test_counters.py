from model import counters as cn


def test_register_map():
    offsets = list(cn.COUNTER_REGISTERS.values())
    assert offsets == list(range(0x020, 0x044, 4))
    assert cn.COUNTER_REGISTERS["flits_dropped"] == 0x040


def test_dropped_flit_counts_in_both_registers():
    counters = cn.Counters()
    counters.cycle({"flits": 1, "flits_dropped": 1})
    counters.cycle({"flits": 1})
    assert counters.counts["flits"] == 2
    assert counters.counts["flits_dropped"] == 1


def test_drop_in_the_cycle_of_a_clear():
    counters = cn.Counters()
    for _ in range(3):
        counters.cycle({"flits": 1, "flits_dropped": 1})

    # the capture cycle's drop is left out of the cleared snapshot and starts the next period
    counters.cycle({"flits": 1, "flits_dropped": 1, "skp_added": 2}, capture=True, clear=True)
    assert counters.snapshot["flits_dropped"] == 3
    assert counters.snapshot["flits"] == 3
    assert counters.counts["flits_dropped"] == 1
    assert counters.counts["skp_added"] == 2

    counters.cycle({"flits_dropped": 1}, capture=True)
    assert counters.snapshot["flits_dropped"] == 1
    assert counters.counts["flits_dropped"] == 2


def test_clear_in_a_quiet_cycle():
    counters = cn.Counters()
    counters.cycle({"flits": 1, "flits_dropped": 1})
    counters.cycle(capture=True, clear=True)
    assert counters.snapshot["flits_dropped"] == 1
    assert all(count == 0 for count in counters.counts.values())


def test_counter_wraps():
    counters = cn.Counters()
    counters.counts["flits_dropped"] = cn.COUNTER_MASK
    counters.cycle({"flits_dropped": 1})
    assert counters.counts["flits_dropped"] == 0
