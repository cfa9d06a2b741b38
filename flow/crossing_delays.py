import json
import os
import re

SYNC0 = re.compile(r"_sync0(\[\d+\])?$|_sync0_TRELLIS_FF_Q(_\d+)?$")
DATA_PINS = ("DI", "M")
LUT_INPUTS = ("A", "B", "C", "D")
RESET_CONE = 64


# The iterators of the nextpnr maps cannot be used in comprehensions.
def connected(cell):
    nets = {}
    for name, port in cell.ports:
        if port.net is not None:
            nets[name] = port.net
    return nets


def route_delay(net, cell_name, pin):
    for index in range(len(net.users)):
        user = net.users[index]
        if user.cell is not None and user.cell.name == cell_name and user.port == pin:
            return ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
    raise RuntimeError(f"{cell_name}.{pin} is not a user of {net.name}")


def clock_pin(cell):
    nets = connected(cell)
    if "CLK" not in nets:
        return None
    net = nets["CLK"]
    return {"net": net.name, "delay": route_delay(net, cell.name, "CLK")}


# The reset input of a reset synchronizer is followed back through LUTs, and
# the delay to every pin on the way is kept, so the check can add up each path.
def reset_cone(cell):
    hops, queue, seen = [], [(cell, "LSR")], set()
    while queue:
        user, pin = queue.pop()
        if (user.name, pin) in seen:
            continue
        seen.add((user.name, pin))
        nets = connected(user)
        if pin not in nets:
            continue
        net = nets[pin]
        hops.append({"cell": user.name, "pin": pin, "net": net.name, "delay": route_delay(net, user.name, pin)})
        if len(hops) > RESET_CONE:
            return {"hops": hops, "complete": False}
        driver = net.driver.cell
        if driver is not None and driver.type == "TRELLIS_COMB" and not driver.name.startswith("$PACKER_"):
            queue += [(driver, name) for name in LUT_INPUTS]
    return {"hops": hops, "complete": True}


records = []
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_FF":
        continue
    nets = connected(cell)
    if not (SYNC0.search(name) or ("Q" in nets and SYNC0.search(nets["Q"].name))):
        continue

    pin = next((pin for pin in DATA_PINS if pin in nets), None)
    record = {"cell": name, "q": nets["Q"].name if "Q" in nets else None, "clock": clock_pin(cell)}
    record["reset"] = reset_cone(cell) if "LSR" in nets else None
    if pin is None:
        record["data"] = None
        records.append(record)
        continue

    net = nets[pin]
    driver = net.driver
    record["data"] = {"pin": pin, "net": net.name, "delay": route_delay(net, name, pin)}
    if driver.cell is None:
        record["source"] = None
    else:
        record["source"] = {"cell": driver.cell.name, "type": driver.cell.type, "port": driver.port}
        if driver.cell.type == "TRELLIS_FF":
            record["source"]["clock"] = clock_pin(driver.cell)
    records.append(record)

# ROUTED DELAY OF EVERY PIN
# Of a clock net only the I/O and clock cells are kept, for the interface
# budgets, because the fabric flops add tens of thousands of zero delays.
CLOCK_DRIVERS = ("DCCA", "TRELLIS_ECLKBUF", "ECLKSYNCB", "CLKDIVF")
CLOCK_USERS = ("IOLOGIC", "SIOLOGIC", "DCCA", "TRELLIS_ECLKBUF", "ECLKSYNCB", "CLKDIVF", "EHXPLLL")
pins = {}
for name, net in ctx.nets:
    driver = net.driver.cell
    if driver is None or name.startswith("$PACKER_"):
        continue
    clock = driver.type in CLOCK_DRIVERS
    for index in range(len(net.users)):
        user = net.users[index]
        if user.cell is not None and (not clock or user.cell.type in CLOCK_USERS):
            pins.setdefault(user.cell.name, {})[user.port] = round(ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user)), 4)

with open(os.environ.get("CROSSING_DELAYS", "crossing_delays.json"), "w") as output:
    json.dump({"records": records, "pins": pins}, output)
