#!/usr/bin/env python3
# Faulty timing model copies

import argparse
import re


def parse_arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("edit", choices=["shift", "high-load", "remove"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("port")
    parser.add_argument("--shift", type=float, help="ps")
    parser.add_argument("--loads", type=float, nargs="+", default=[], help="fF")
    arguments = parser.parse_args()
    if arguments.edit != "remove" and arguments.shift is None:
        parser.error(f"{arguments.edit} needs --shift")
    return arguments


# Find the end of the group that opens at or after start
def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return index + 1
    raise SystemExit(f"unclosed group at {start}")


# Find the port's pin group
def pin_group(text, port):
    pin = text.index(f'pin("{port}")')
    return pin, group_end(text, pin)


# Find the port's late clock-to-output timing group
def late_arc(text, port):
    pin, pin_end = pin_group(text, port)
    for timing in re.finditer(r"timing\(\)\s*\{", text[pin:pin_end]):
        start = pin + timing.start()
        end = group_end(text, start)
        arc = text[start:end]
        if "timing_type : rising_edge" in arc and "sdf_cond" not in arc:
            return start, end, arc
    raise SystemExit(f"no late clock-to-output arc at {port}")


def shift_tables(text, port, shift):
    start, end, arc = late_arc(text, port)

    def shift_values(match):
        numbers = re.sub(r"-?\d+(\.\d+)?", lambda value: f"{float(value.group()) + shift:.2f}", match.group(2))
        return match.group(1) + numbers + match.group(3)

    shifted = re.sub(r"((?:cell_rise|cell_fall)\(\w+\)\s*\{\s*values\()(.*?)(\);)", shift_values, arc, flags=re.S)
    return text[:start] + shifted + text[end:]


def raise_high_load(text, port, shift, loads):
    loads = sorted(loads)
    if len(loads) < 2:
        raise SystemExit("high-load needs at least two loads")

    def load_index(template):
        start = text.index(f"lu_table_template({template})")
        group = text[start:group_end(text, start)]
        if "variable_2 : total_output_net_capacitance" not in group:
            raise SystemExit(f"{template} has no load as its second variable")
        return [float(value) for value in re.search(r'index_2\("([^"]*)"\)', group).group(1).split(",")]

    pin, pin_end = pin_group(text, port)
    own = float(re.search(r"\bcapacitance\s*:\s*([\d.]+)", text[pin:pin_end]).group(1))
    start, end, arc = late_arc(text, port)

    # Find the first index at or above every lower load, and raise the
    # columns past it, which the lower loads never reach
    def raise_high_columns(match):
        index = load_index(match.group(2))
        low, high = own + loads[-2], own + loads[-1]
        first = next(column for column, value in enumerate(index) if value >= low)
        upper = max(1, next((column for column, value in enumerate(index) if value >= high), len(index) - 1))
        if upper <= first:
            print(f"check_timing_model_cases: {port} {match.group(1)} left, since {loads[-2]:g} and {loads[-1]:g} fF "
                  f"fall between the same load indices")
            return match.group(0)
        weight = (high - index[upper - 1]) / (index[upper] - index[upper - 1])
        step = shift / (weight + (1 - weight) * (upper - 1 > first))
        rows = []
        for row in re.findall(r'"([^"]*)"', match.group(3)):
            values = [float(value) for value in row.split(",")]
            rows.append(",".join(f"{value + (step if column > first else 0):.2f}" for column, value in enumerate(values)))
        print(f"check_timing_model_cases: {port} {match.group(1)} raised by {step:.1f} ps above {index[first]:g} fF, "
              f"{shift:g} ps at {loads[-1]:g} fF")
        raised.append(match.group(1))
        return f'{match.group(1)}({match.group(2)}) {{\n values("' + '",\\\n "'.join(rows) + '");'

    raised = []
    arc = re.sub(r"(cell_rise|cell_fall)\((\w+)\)\s*\{\s*values\((.*?)\);", raise_high_columns, arc, flags=re.S)
    if not raised:
        raise SystemExit(f"no table of {port} separates {loads[-2]:g} from {loads[-1]:g} fF")
    return text[:start] + arc + text[end:]


def remove_pin(text, port):
    pin, pin_end = pin_group(text, port)
    return text[:pin] + text[pin_end:]


def main():
    arguments = parse_arguments()
    text = open(arguments.source).read()
    if arguments.edit == "shift":
        text = shift_tables(text, arguments.port, arguments.shift)
    elif arguments.edit == "high-load":
        text = raise_high_load(text, arguments.port, arguments.shift, arguments.loads)
    else:
        text = remove_pin(text, arguments.port)
    open(arguments.target, "w").write(text)

    # Report the edit once the copy is written
    if arguments.edit == "shift":
        print(f"check_timing_model_cases: {arguments.port} late rise and fall tables shifted by {arguments.shift:g} ps")
    elif arguments.edit == "remove":
        print(f"check_timing_model_cases: pin {arguments.port} taken out of the model")


if __name__ == "__main__":
    main()
