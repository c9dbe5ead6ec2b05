import copy
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import schedule  # noqa: E402

TABLES = ROOT / "model" / "schedule_tables.json"
PACKAGE = ROOT / "rtl" / "csi_schedule_pkg.sv"


def load():
    return schedule.load_tables(TABLES)


def refused(num_mac, placement):
    try:
        schedule.Schedule(num_mac, placement).check()
    except schedule.ScheduleError as error:
        return str(error)
    return None


def test_tables_pass():
    tables = load()
    assert sorted(tables) == list(schedule.NUM_MACS)
    for n, table in tables.items():
        table.check()
        assert table.frame == -(-schedule.PRODUCTS // n)
        assert table.depth == -(-table.chain // table.frame)


def test_package_is_current():
    with tempfile.TemporaryDirectory() as folder:
        fresh = Path(folder, "csi_schedule_pkg.sv")
        schedule.write_package(load(), fresh)
        assert fresh.read_text() == PACKAGE.read_text()


def test_sweep_target_at_four_units():
    assert load()[4].sweep <= 4096


def test_refuses_early_operand():
    # the last prediction one frame earlier keeps its units and frame cycles
    table = load()[4]
    placement = copy.deepcopy(table.placement)
    unit, cycles = placement["HAT4"]
    placement["HAT4"] = (unit, [cycle - table.frame for cycle in cycles])
    message = refused(4, placement)
    assert message is not None and "usable from" in message


def test_refuses_double_use():
    # one update term moved onto the frame cycle and unit of the prior error's first term
    table = load()[4]
    placement = copy.deepcopy(table.placement)
    unit, cycles = placement["ERROR"]
    ready = table.ready["KM0"]
    cycle = min(cycles)
    while cycle < ready:
        cycle += table.frame
    placement["X00"] = (unit, [cycle])
    message = refused(4, placement)
    assert message is not None and "used twice" in message


def test_refuses_split_sum():
    table = load()[5]
    placement = copy.deepcopy(table.placement)
    unit, cycles = placement["PM0"]
    placement["PM0"] = (unit, cycles[:3] + [cycles[3] + table.frame])
    message = refused(5, placement)
    assert message is not None and "consecutive" in message


if __name__ == "__main__":
    failures = 0
    for name, function in sorted(globals().items()):
        if name.startswith("test_"):
            try:
                function()
                print(f"pass {name}")
            except AssertionError:
                failures += 1
                print(f"FAIL {name}")
    sys.exit(1 if failures else 0)
