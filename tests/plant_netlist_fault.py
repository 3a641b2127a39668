import re
import sys

REGISTER = re.compile(r"^(SDF|DFF|DHL|DLL|ASYNC_DFF)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV)")
OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)")


def fail(text):
    sys.exit(f"plant_netlist_fault: {text}")


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: plant_netlist_fault.py NETLIST COPY PORT [PIN] (the copy has one input of the gate that feeds "
             "the port's register inverted)")
    source, target, port = sys.argv[1:4]
    chosen_pin = sys.argv[4] if len(sys.argv) == 5 else None
    text = open(source).read()

    # INSTANCES AND DRIVERS
    header = re.search(r"module\s+\w+\s*\(.*?\);", text, re.S)
    if not header:
        fail("no module header")
    instances = {}
    driver = {}
    for match in re.finditer(r"[^;]*;", text[header.end():]):
        statement = INSTANCE.match(match.group(0)[:-1])
        if not statement or statement.group(1) in ("wire", "input", "output", "assign", "module", "endmodule"):
            continue
        cell, name = statement.group(1), statement.group(2)
        pins = {pin: net.strip() for pin, net in PIN.findall(statement.group(3))}
        start = header.end() + match.start()
        instances[name] = (cell, pins, start, start + len(match.group(0)))
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name

    # OUTPUT PORT BACK TO ITS REGISTER
    net = port
    seen = []
    while True:
        name = driver.get(net)
        if name is None:
            fail(f"net {net} has no driver")
        cell, pins, _, _ = instances[name]
        seen.append(f"{name.strip()} ({cell})")
        if REGISTER.match(cell):
            break
        if not PASS_THROUGH.match(cell) or len(seen) > 8:
            fail(f"{port} reaches {cell} before a register: {' <- '.join(seen)}")
        net = pins["A"]
    register = name
    data = instances[register][1].get("D")
    if data is None:
        fail(f"register {register.strip()} has no D pin")

    # GATE THAT FEEDS THE REGISTER
    gate = driver.get(data)
    if gate is None:
        fail(f"D net {data} of {register.strip()} has no driver")
    cell, pins, start, end = instances[gate]
    if REGISTER.match(cell) or PASS_THROUGH.match(cell):
        fail(f"D of {register.strip()} comes straight from {cell}, not from logic")
    inputs = sorted(pin for pin in pins if pin not in OUTPUTS)
    if not inputs:
        fail(f"{gate.strip()} ({cell}) has no input")
    pin = chosen_pin or inputs[-1]
    if pin not in pins or pin in OUTPUTS:
        fail(f"{gate.strip()} ({cell}) has no input pin {pin}")
    original = pins[pin]

    # INVERTER ON THAT INPUT
    statement = text[start:end]
    rewired, count = re.subn(r"\." + pin + r"\s*\(\s*" + re.escape(original) + r"\s*\)",
                             f".{pin}(planted_fault_net)", statement)
    if count != 1:
        fail(f"pin {pin} of {gate.strip()} found {count} times")
    # an escaped name ends at a space
    source_net = original + " " if original.startswith("\\") else original
    inverter = f"\n INVx1_ASAP7_75t_R planted_fault_inverter (.A({source_net}),\n    .Y(planted_fault_net));"
    text = (text[:header.end()] + "\n wire planted_fault_net;" + text[header.end():start] + rewired + inverter +
            text[end:])
    open(target, "w").write(text)
    print(f"planted: pin {pin} of {gate.strip()} ({cell}) inverted, net {original}, "
          f"in the D cone of {register.strip()} that drives {port} through {' <- '.join(seen[:-1]) or 'nothing'}")


if __name__ == "__main__":
    main()
