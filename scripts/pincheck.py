#!/usr/bin/env python3
"""Check that the LPF, the top-level port list, the pin table and the Trellis database agree."""
import argparse
import json
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DATABASE = Path("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json")
PACKAGE = "CABGA554"

# bank supply voltages of the bank plan
BANK_VCCIO = {0: 3.3, 1: 3.3, 2: 2.5, 3: 2.5, 4: 3.3, 6: 3.3, 7: 2.5, 8: 3.3}

STANDARD_VCCIO = {"LVCMOS33": 3.3, "LVCMOS25": 2.5, "LVDS": 2.5}

# clock inputs: required pin function and FREQUENCY in MHz
CLOCK_INPUTS = {
    "clk100": ("LLC_GPLL0T_IN", 100.0),
    "rx_clk": ("ULC_GPLL0T_IN", 80.0),
}

CONFIG_BANK = 8
CONFIG_FUNCTION = re.compile(r"^(D\d|SN|CS1N|HOLDN|DOUT|WRITEN|MCLK|CCLK|INITN|DONE|PROGRAMN|CFG|TCK|TMS|TDI|TDO)")
LEFT_RIGHT_BANKS = {2, 3, 6, 7}


class Result:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.failed += 1
            print(f"FAIL: {message}")
        return condition


def load_database(path):
    data = json.loads(path.read_text())
    meta = {(m["row"], m["col"], m["pio"]): m for m in data["pio_metadata"]}
    pins = {}
    for pin, site in data["packages"][PACKAGE].items():
        info = meta.get((site["row"], site["col"], site["pio"]), {})
        pins[pin] = {"row": site["row"], "col": site["col"], "pio": site["pio"],
                     "bank": info.get("bank"), "function": info.get("function", "")}
    by_site = {(p["row"], p["col"], p["pio"]): name for name, p in pins.items()}
    return pins, by_site


def parse_lpf(path, result):
    text = re.sub(r"#[^\n]*", "", path.read_text())
    locate, iobuf, frequency = {}, {}, {}
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        line = " ".join(words)
        match = re.fullmatch(r'LOCATE COMP "([^"]+)" SITE "([^"]+)"', line)
        if match:
            result.check(match.group(1) not in locate, f"{match.group(1)} located twice in the LPF")
            locate[match.group(1)] = match.group(2)
            continue
        match = re.fullmatch(r'IOBUF PORT "([^"]+)"((?: \w+=\w+)+)', line)
        if match:
            result.check(match.group(1) not in iobuf, f"{match.group(1)} has two IOBUF lines in the LPF")
            iobuf[match.group(1)] = dict(item.split("=") for item in match.group(2).split())
            continue
        match = re.fullmatch(r'FREQUENCY (PORT|NET) "([^"]+)" ([0-9.]+) MHZ', line)
        if match:
            frequency[match.group(2)] = float(match.group(3))
            continue
        if re.fullmatch(r"SYSCONFIG(?: \w+=[\w.]+)+", line):
            continue
        result.check(False, f"LPF statement not understood: {line}")
    return locate, iobuf, frequency


def parse_ports(path, result):
    ports = {}
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.split("#")[0].strip()
        if not line:
            continue
        fields = line.split()
        ok = (len(fields) == 5 and fields[1] in ("in", "out", "inout") and fields[2].isdigit()
              and re.fullmatch(r"\d(/\d)*", fields[4]) is not None)
        if not result.check(ok, f"{path.name}:{number}: line not understood: {raw}"):
            continue
        ports[fields[0]] = {"dir": fields[1], "width": int(fields[2]), "standard": fields[3],
                            "banks": {int(b) for b in fields[4].split("/")}}
    return ports


def parse_top(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    match = re.search(r"\bmodule\s+rip_top\b[^(]*\((.*?)\)\s*;", text, flags=re.S)
    if match is None:
        return None
    ports = {}
    direction, width = None, 1
    for item in match.group(1).split(","):
        words = item.strip()
        head = re.match(r"(input|output|inout)\b\s*(?:wire|logic|tri|var)?\s*(?:signed\s*)?"
                        r"(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(\w+)$", words)
        if head:
            direction = {"input": "in", "output": "out", "inout": "inout"}[head.group(1)]
            width = abs(int(head.group(3)) - int(head.group(4))) + 1 if head.group(2) else 1
            ports[head.group(5)] = {"dir": direction, "width": width}
        elif re.fullmatch(r"\w+", words) and direction is not None:
            ports[words] = {"dir": direction, "width": width}
        else:
            return None
    return ports


def parse_pin_table(path):
    table = {}
    for line in path.read_text().splitlines():
        cells = [cell.strip() for cell in line.strip().strip("|").split("|")] if line.strip().startswith("|") else []
        if len(cells) >= 2 and re.fullmatch(r"\w+(\[\d+\])?", cells[0]) and re.fullmatch(r"[A-Z]{1,2}\d{1,2}", cells[1]):
            table[cells[0]] = cells[1]
    return table


def port_bits(name, width):
    return [name] if width == 1 else [f"{name}[{i}]" for i in range(width)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lpf", default=str(ROOT / "constraints" / "rip_top.lpf"))
    parser.add_argument("--ports", default=str(ROOT / "constraints" / "rip_top.ports"))
    parser.add_argument("--top", default=str(ROOT / "rtl" / "rip_top.sv"))
    parser.add_argument("--doc", default=str(ROOT / "doc" / "pins.rst"))
    parser.add_argument("--database", default=str(DATABASE))
    args = parser.parse_args()
    result = Result()

    inputs = {}
    for label in ("lpf", "ports", "database", "doc"):
        path = Path(getattr(args, label))
        if result.check(path.is_file(), f"{label} file {path} not found"):
            inputs[label] = path
    if len(inputs) < 4:
        print(f"{result.passed} passed, {result.failed} failed")
        return 1

    pins, by_site = load_database(inputs["database"])
    locate, iobuf, frequency = parse_lpf(inputs["lpf"], result)
    ports = parse_ports(inputs["ports"], result)
    table = parse_pin_table(inputs["doc"])

    # top level against the port list
    top = Path(args.top)
    if result.check(top.is_file(), f"top level {top} not found, its ports were not compared"):
        top_ports = parse_top(top)
        if result.check(top_ports is not None, f"port list of rip_top in {top} not understood"):
            for name in sorted(set(ports) | set(top_ports)):
                if not result.check(name in ports, f"{name} is a port of rip_top but not in {inputs['ports'].name}"):
                    continue
                if not result.check(name in top_ports, f"{name} is in {inputs['ports'].name} but not a port of rip_top"):
                    continue
                for key in ("dir", "width"):
                    result.check(ports[name][key] == top_ports[name][key],
                                 f"{name}: {key} is {top_ports[name][key]} in rip_top, "
                                 f"{ports[name][key]} in {inputs['ports'].name}")

    # every port bit against LPF, package and plan
    used = {}
    bits = {}
    for name, port in ports.items():
        for bit in port_bits(name, port["width"]):
            bits[bit] = (name, port)
    for name in sorted(set(locate) | set(iobuf)):
        result.check(name in bits, f"LPF constrains {name}, which is not a top-level port bit")

    bank_standards = {}
    for bit, (name, port) in sorted(bits.items()):
        standard = port["standard"]
        site = locate.get(bit)
        if not result.check(site is not None, f"{bit} has no LOCATE"):
            continue
        pin = pins.get(site)
        if not result.check(pin is not None, f"{bit}: pin {site} is not a {PACKAGE} user I/O pin"):
            continue
        result.check(table.get(bit) == site, f"{bit}: LPF puts it on {site}, the pin table on {table.get(bit)}")
        result.check(site not in used, f"{bit}: pin {site} already used by {used.get(site)}")
        used[site] = bit
        bank = pin["bank"]
        result.check(bank in port["banks"],
                     f"{bit}: pin {site} is in bank {bank}, the plan allows bank {'/'.join(map(str, sorted(port['banks'])))}")
        result.check(bank != CONFIG_BANK and not CONFIG_FUNCTION.match(pin["function"]),
                     f"{bit}: pin {site} is a configuration pin ({pin['function'] or 'bank 8'})")

        attributes = iobuf.get(bit, {})
        result.check(attributes.get("IO_TYPE") == standard,
                     f"{bit}: IO_TYPE is {attributes.get('IO_TYPE')}, the port list says {standard}")
        bank_standards.setdefault(bank, set()).add(attributes.get("IO_TYPE", standard))
        if "DRIVE" in attributes:
            result.check(STANDARD_VCCIO.get(standard) == 3.3, f"{bit}: DRIVE is set on a {standard} pin, which Trellis ignores")

        if standard == "LVDS":
            result.check(pin["pio"] == "A", f"{bit}: LVDS on pin {site}, PIO {pin['pio']}, not the true pin A of an A/B pair")
            result.check(bank in LEFT_RIGHT_BANKS, f"{bit}: LVDS on pin {site} in bank {bank}, which has no true LVDS pairs")
            partner = by_site.get((pin["row"], pin["col"], "B")) if pin["pio"] == "A" else None
            if pin["pio"] == "A" and result.check(partner is not None, f"{bit}: complement of {site} is not bonded"):
                result.check(partner not in locate.values(),
                             f"{bit}: complement pin {partner} of {site} is also located to a port")
            termination = attributes.get("DIFFRESISTOR")
            if port["dir"] == "in":
                result.check(termination == "100", f"{bit}: LVDS input without DIFFRESISTOR=100")
            else:
                result.check(termination is None, f"{bit}: LVDS output with DIFFRESISTOR={termination}")

        if name in CLOCK_INPUTS:
            function, megahertz = CLOCK_INPUTS[name]
            result.check(pin["function"] == function,
                         f"{bit}: pin {site} has function '{pin['function']}', the plan needs {function}")
            result.check(frequency.get(bit) == megahertz,
                         f"{bit}: FREQUENCY is {frequency.get(bit)} MHz, the plan needs {megahertz} MHz")

    # one supply voltage per bank
    for bank, standards in sorted(bank_standards.items()):
        voltages = {STANDARD_VCCIO.get(s) for s in standards}
        if result.check(len(voltages) == 1 and None not in voltages,
                        f"bank {bank}: standards {sorted(standards)} need different VCCIO"):
            result.check(voltages == {BANK_VCCIO.get(bank)},
                         f"bank {bank}: standards need {voltages.pop()} V, the bank plan gives {BANK_VCCIO.get(bank)} V")

    print(f"{result.passed} passed, {result.failed} failed")
    return 1 if result.failed else 0


if __name__ == "__main__":
    sys.exit(main())
