#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import Netlist, default_liberty

CHAINS = 8
FUNCTIONAL_CLOCKS = ("rx_clk", "tx_clk", "axi_clk", "dux_clk")
CHAINS_PER_DOMAIN = {"rx_clk": 4, "tx_clk": 2, "axi_clk": 1, "dux_clk": 1}
CONTROLLER = re.compile(r"^u_(rx|tx)_occ\.")

results = []


def report(passed, item, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {item}: {detail}")


def clock_sources(netlist, net, cache):
    """Input ports that reach a net through combinational cells and clock gates."""
    if net in cache:
        return cache[net]
    cache[net] = set()
    driver = netlist.drivers.get(net)
    sources = set()
    if driver is None:
        pass
    elif driver[0] == "port":
        sources.add(driver[1])
    else:
        instance = driver[0]
        cell = netlist.cell(instance)
        if cell is None:
            pass
        elif cell.clock_gate:
            sources |= clock_sources(netlist, netlist.net(instance, cell.clock_pins[0]), cache)
        elif not cell.sequential:
            for pin in cell.inputs:
                input_net = netlist.net(instance, pin)
                if input_net is not None:
                    sources |= clock_sources(netlist, input_net, cache)
    cache[net] = sources
    return sources


def chain_step(netlist, net, polarity):
    """Scan inputs and scan_out ports reached from a net through buffers and inverters."""
    reached = []
    for port in netlist.port_loads.get(net, []):
        if port.startswith("scan_out["):
            reached.append(("port", port, polarity))
    for instance, pin, _ in netlist.loads.get(net, []):
        cell = netlist.cell(instance)
        if cell is None:
            continue
        if pin == "SCD":
            reached.append(("register", instance, polarity))
            continue
        inversion = cell.buffer_polarity()
        if inversion is not None:
            output = netlist.net(instance, cell.outputs[0])
            if output is not None:
                reached += chain_step(netlist, output, polarity ^ inversion)
    return reached


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", default=default_liberty())
    parser.add_argument("--plusargs", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.liberty)
    if netlist.unknown_cells:
        report(False, "cells", f"no Liberty view for {sorted(netlist.unknown_cells)}")

    # REGISTERS
    scan_registers = []
    plain_registers = []
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.cells.get(master)
        if cell is None or not cell.sequential or cell.clock_gate:
            continue
        (scan_registers if "SCD" in cell.inputs else plain_registers).append(name)
    print(f"scan registers {len(scan_registers)}, other registers {len(plain_registers)}")

    unscanned = [name for name in plain_registers if not CONTROLLER.match(name)]
    report(not unscanned, "unscanned registers",
           f"{len(plain_registers) - len(unscanned)} clock controller registers"
           + (f", and {len(unscanned)} others, first {unscanned[:3]}" if unscanned else " only"))

    scan_enable = netlist.find("scan_en")
    wrong_enable = []
    for name in scan_registers:
        net = netlist.net(name, "SCE")
        while net is not None and net != scan_enable:
            driver = netlist.drivers.get(net)
            cell = netlist.cell(driver[0]) if driver and driver[0] != "port" else None
            if cell is None or cell.buffer_polarity() != 0:
                net = None
            else:
                net = netlist.net(driver[0], cell.inputs[0])
        if net is None:
            wrong_enable.append(name)
    report(not wrong_enable, "scan enable",
           f"{len(scan_registers) - len(wrong_enable)} of {len(scan_registers)} SCE pins on scan_en"
           + (f", first miss {wrong_enable[0]}" if wrong_enable else ""))

    # CHAINS
    cache = {}
    on_chain = set()
    domains_seen = {}
    plusargs = []
    print(f"{'chain':>5} {'scan_in':>11} {'scan_out':>11} {'length':>6} {'inverted':>8}  {'domain':<8} last register")
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        net = netlist.find(port)
        members = []
        polarity = 0
        problem = ""
        end = None
        while True:
            reached = chain_step(netlist, net, polarity)
            if len(reached) != 1:
                what = ", ".join(item[1] for item in reached[:4]) or "nothing"
                after = members[-1] if members else port
                problem = f"{after} reaches {len(reached)} scan inputs ({what})"
                break
            kind, name, polarity = reached[0]
            if kind == "port":
                end = name
                break
            if name in on_chain:
                problem = f"{name} is reached twice"
                break
            members.append(name)
            on_chain.add(name)
            net = netlist.net(name, "Q")
            if net is None:
                problem = f"{name} has no Q net"
                break

        domains = {}
        for name in members:
            sources = clock_sources(netlist, netlist.net(name, netlist.cell(name).clock_pins[0]), cache)
            found = sorted(sources & set(FUNCTIONAL_CLOCKS))
            key = found[0] if len(found) == 1 else "{" + ",".join(found) + "}"
            domains[key] = domains.get(key, 0) + 1
        domain = " ".join(f"{key}:{count}" for key, count in domains.items()) if len(domains) > 1 else next(iter(domains), "none")
        last = members[-1] if members else "-"
        print(f"{chain:>5} {port:>11} {str(end):>11} {len(members):>6} {polarity:>8}  {domain:<8} {last}")

        expected_end = f"scan_out[{chain}]"
        if problem:
            report(False, f"chain {chain} trace", problem)
        else:
            report(end == expected_end, f"chain {chain} trace",
                   f"{port} to {end} through {len(members)} registers")
        single = len(domains) == 1 and domain in FUNCTIONAL_CLOCKS
        report(single, f"chain {chain} domain", domain)
        if single:
            domains_seen[domain] = domains_seen.get(domain, 0) + 1
        # A chain that ends on another scan_out still gets its length, so the
        # shift testbench shows the swap on its own.
        length = -1 if problem else len(members)
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={polarity}"]

    plan = " ".join(f"{key} {value}" for key, value in CHAINS_PER_DOMAIN.items())
    seen = " ".join(f"{key} {domains_seen.get(key, 0)}" for key in CHAINS_PER_DOMAIN)
    report(domains_seen == CHAINS_PER_DOMAIN, "chains per domain", f"{seen} (specified {plan})")

    left_out = [name for name in scan_registers if name not in on_chain]
    report(not left_out, "registers on chains",
           f"{len(on_chain)} of {len(scan_registers)} scan registers"
           + (f", first left out {left_out[0]}" if left_out else ""))

    with open(arguments.plusargs, "w") as output:
        output.write("\n".join(plusargs) + "\n")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
