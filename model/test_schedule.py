import schedule


def worst(rule, spacings, sizes=None):
    run, figures = schedule.simulate(rule, schedule.Parameters(), spacings, sizes)
    return run, figures


def test_deadline_rule_periodic_sources():
    for period in schedule.PERIODS:
        run, figures = worst("deadline", [period] * 24)
        assert figures.latency <= schedule.LATENCY_GOAL
        assert all(accept == allowed for accept, allowed in zip(run.accept, run.allowed))
        assert not any(figures.faults.values())


def test_deadline_rule_full_rate():
    run, _ = worst("deadline", [schedule.PACING] * 32)
    assert schedule.cycles_per_pair(schedule.Parameters(), run) == schedule.PACING


def test_deadline_rule_late_pair_at_spine_rate():
    for delay in (100, 275, 700, 2000):
        spacings = [schedule.SPINE] * 16
        spacings[6] += delay
        spacings[7] -= delay
        _, figures = worst("deadline", spacings)
        assert figures.latency <= schedule.LATENCY_GOAL


def test_slot_grid_holds_an_idle_pair():
    # the replaced rule holds a last beat offered at phase 465 for 411 cycles
    run, figures = worst("slot", [schedule.PACING + 465])
    assert run.accept[0] > run.allowed[0]
    assert figures.latency > schedule.LATENCY_GOAL
