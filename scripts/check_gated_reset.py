#!/usr/bin/env python3
"""Reset reach through clock gates"""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chains import SEARCH_DEPTH, Design, TraceError, expression_variables, read_design


def clock_pin(cell):
    storage = cell.storage
    if storage is None or "clocked_on" not in storage:
        return None
    names = expression_variables(storage["clocked_on"])
    return names.pop() if len(names) == 1 else None


# Follow a clock pin back through buffers and inverters to a port or another driver
def clock_driver(design, instance, pin):
    net = design.pin_net(instance, pin)
    for _ in range(SEARCH_DEPTH):
        if net is None or isinstance(net, tuple):
            return None
        if design.netlist.ports.get(net) == "input":
            return ("port", net)
        if net not in design.drivers:
            return None
        driver, output = design.drivers[net]
        cell = design.cells[design.netlist.instances[driver][0]]
        if not cell.is_combinational() or len(cell.inputs) != 1:
            return ("cell", driver)
        net = design.pin_net(driver, cell.inputs[0])
    return None


def main():
    parser = argparse.ArgumentParser(description="Check that every register that takes a synchronous reset "
                                                 "is clocked in reset.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="dmt")
    parser.add_argument("--sync-cell", default="DFFASRHQNx1_ASAP7_75t_L",
                        help="cell of the reset synchronizers")
    parser.add_argument("--gate-prefix", default="ICG", help="start of the clock gate cells' names")
    parser.add_argument("--models", nargs="*", default=[], help="Verilog models of macros")
    arguments = parser.parse_args()

    try:
        netlist, cells = read_design(arguments.netlist, arguments.top, arguments.models, None, "gated-reset")
        design = Design(netlist, cells, {})

        # start at the outputs of the reset synchronizers
        syncs = sorted(name for name, (master, _) in netlist.instances.items() if master == arguments.sync_cell)
        if not syncs:
            raise TraceError(f"no {arguments.sync_cell} cell in the netlist")
        pending = []
        for name in syncs:
            for output in cells[arguments.sync_cell].outputs:
                net = design.pin_net(name, output)
                if net is not None and not isinstance(net, tuple):
                    pending.append(net)
        print(f"gated-reset: {len(syncs)} synchronizer cells", flush=True)

        # carry the resets forward through logic to registers and gate enables
        seen = set(pending)
        registers = set()
        open_gates = set()
        while pending:
            net = pending.pop()
            for instance, pin in design.loads.get(net, []):
                master = netlist.instances[instance][0]
                cell = cells[master]
                if master.startswith(arguments.gate_prefix):
                    open_gates.add(instance)
                    continue
                if not cell.is_combinational():
                    if instance not in syncs and pin != clock_pin(cell):
                        registers.add(instance)
                    continue
                for output in cell.outputs:
                    out = design.pin_net(instance, output)
                    if out is not None and not isinstance(out, tuple) and out not in seen:
                        seen.add(out)
                        pending.append(out)

        # judge the clock of every register that the resets reach
        free = 0
        gated = 0
        faults = []
        for instance in sorted(registers):
            cell = cells[netlist.instances[instance][0]]
            pin = clock_pin(cell)
            if pin is None:
                raise TraceError(f"{instance} ({cell.name}) has no single clock pin")
            driver = clock_driver(design, instance, pin)
            if driver is None:
                raise TraceError(f"no clock driver found for {instance}")
            if driver[0] == "port":
                free += 1
                continue
            gate = driver[1]
            if not netlist.instances[gate][0].startswith(arguments.gate_prefix):
                raise TraceError(f"{instance} is clocked by {gate}, neither a clock port nor a clock gate")
            gated += 1
            if gate not in open_gates:
                faults.append(f"{instance} takes a reset behind {gate}, whose enable ignores the reset")
    except (TraceError, OSError) as error:
        print(f"gated-reset: FAIL {error}", flush=True)
        return 1

    print(f"gated-reset: {len(registers)} registers take a reset, {free} on a free clock, "
          f"{gated} behind a clock gate", flush=True)
    for fault in faults[:20]:
        print(f"gated-reset: {fault}")
    if not registers:
        print("gated-reset: FAIL no register takes a reset")
        return 1
    if faults:
        print(f"gated-reset: FAIL {len(faults)} registers take a reset behind a gate that stays closed in reset")
        return 1
    print("gated-reset: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
