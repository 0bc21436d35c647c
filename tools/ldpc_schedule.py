#!/usr/bin/env python3
"""Write orders, Q store chunks and schedule ROM of the layered decoder, with their proof."""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import ldpc_codes  # noqa: E402

LANES = 12
WORDS = ldpc_codes.Z // LANES
LAYER_GAP = 8
QSTORE_CHUNKS = 11
ITERATION_CYCLES = 704

# pipeline offsets from the read issue cycle (r) and the write issue cycle (w)
ROUND_TRIP = 8
STORE_AFTER_READ = 4
LOAD_BEFORE_WRITE = 3

RATE_INDEX = {"1/2": 0, "2/3": 1}


class ScheduleError(Exception):
    pass


def read_overrides(path):
    """Lines of 'rate layer column:start_word ...' replace a layer's write order."""
    overrides = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split("#")[0].split()
            if not fields:
                continue
            rate, layer = fields[0], int(fields[1])
            order = [tuple(int(value) for value in item.split(":")) for item in fields[2:]]
            overrides[(rate, layer)] = order
    return overrides


def write_order(rate, layer, overrides):
    """(block column, first word) pairs in the order the layer writes them."""
    schedule = ldpc_codes.schedule(rate)
    if (rate, layer) in overrides:
        return overrides[(rate, layer)]
    own = dict(schedule[layer])
    following = schedule[(layer + 1) % len(schedule)]
    shared = [(column, shift % WORDS) for column, shift in following if column in own]
    shared_columns = {column for column, _ in shared}
    others = [(column, own[column] % WORDS) for column, _ in schedule[layer]
              if column not in shared_columns]
    return shared + others


class Schedule:
    def __init__(self, rate, overrides):
        self.rate = rate
        self.layers = ldpc_codes.schedule(rate)
        self.degrees = [len(circulants) for circulants in self.layers]
        self.bases = []
        base = 0
        for degree in self.degrees:
            self.bases.append(base)
            base += degree
        self.circulants = base
        self.period = WORDS * (self.circulants + len(self.layers))
        self.orders = [write_order(rate, layer, overrides) for layer in range(len(self.layers))]
        for layer, order in enumerate(self.orders):
            columns = sorted(column for column, _ in order)
            if columns != sorted(column for column, _ in self.layers[layer]):
                raise ScheduleError(f"rate {rate} layer {layer}: write order does not "
                                    f"list the layer's block columns once each")
        self._timing()

    def _timing(self):
        """Cycle of every access within one iteration, the first read at cycle 0."""
        self.reads = []
        self.writes = []
        start = 0
        for layer, circulants in enumerate(self.layers):
            position_of = {column: p for p, (column, _) in enumerate(circulants)}
            for p, (column, shift) in enumerate(circulants):
                for t in range(WORDS):
                    word = (shift + t) % WORDS
                    self.reads.append(dict(layer=layer, position=p, column=column,
                                           group=t, cycle=start + WORDS * p + t,
                                           app=WORDS * column + word,
                                           message=WORDS * (self.bases[layer] + p) + t))
            last_read = start + WORDS * len(circulants) - 1
            for j, (column, first_word) in enumerate(self.orders[layer]):
                p = position_of[column]
                shift = circulants[p][1]
                for t in range(WORDS):
                    word = (first_word + t) % WORDS
                    group = (word - shift) % WORDS
                    self.writes.append(dict(layer=layer, position=p, column=column,
                                            group=group,
                                            cycle=last_read + ROUND_TRIP + WORDS * j + t,
                                            app=WORDS * column + word,
                                            message=WORDS * (self.bases[layer] + p) + group))
            start = last_read + 1 + LAYER_GAP
        if start != self.period:
            raise ScheduleError(f"rate {self.rate}: iteration takes {start} cycles, "
                                f"expected {self.period}")

    def slot_times(self):
        """Per circulant and row group, the Q store write and read cycle."""
        times = {}
        for read in self.reads:
            key = (read["layer"], read["position"])
            times.setdefault(key, [[None, None] for _ in range(WORDS)])
            times[key][read["group"]][0] = read["cycle"] + STORE_AFTER_READ
        for write in self.writes:
            key = (write["layer"], write["position"])
            times[key][write["group"]][1] = write["cycle"] - LOAD_BEFORE_WRITE
        return times

    def assign_chunks(self):
        """Colour the circulants with Q store chunks, periodic over iterations."""
        times = self.slot_times()
        keys = sorted(times, key=lambda key: times[key][0][0])

        def clash(first, second):
            for group in range(WORDS):
                store_a, load_a = times[first][group]
                for shift in (-self.period, 0, self.period):
                    store_b = times[second][group][0] + shift
                    load_b = times[second][group][1] + shift
                    if not (load_a <= store_b or load_b <= store_a):
                        return True
            return False

        neighbours = {key: {other for other in keys if other != key and clash(key, other)}
                      for key in keys}
        for chunks in range(self._overlap(times), QSTORE_CHUNKS + 1):
            colour = {}
            self.steps = 0
            if self._colour(keys, neighbours, chunks, colour):
                self.chunk = colour
                self.chunks = chunks
                return
        raise ScheduleError(f"rate {self.rate}: more than {QSTORE_CHUNKS} Q store chunks needed")

    def _overlap(self, times):
        """Most circulants holding a Q word at one cycle, a lower bound on the chunks."""
        spans = [(min(store for store, _ in slots), max(load for _, load in slots))
                 for slots in times.values()]
        most = 0
        for cycle in range(self.period, 2 * self.period):
            held = sum(1 for first, last in spans for shift in (0, self.period)
                       if first + shift <= cycle < last + shift)
            most = max(most, held)
        return max(most, 1)

    def _colour(self, keys, neighbours, chunks, colour):
        if len(colour) == len(keys):
            return True
        self.steps += 1
        if self.steps > 200000:
            return False
        pending = [key for key in keys if key not in colour]
        key = max(pending, key=lambda item: (len({colour[other] for other in neighbours[item]
                                                  if other in colour}), len(neighbours[item])))
        used = {colour[other] for other in neighbours[key] if other in colour}
        for choice in range(chunks):
            if choice not in used:
                colour[key] = choice
                if self._colour(keys, neighbours, chunks, colour):
                    return True
                del colour[key]
        return False

    def live_words(self):
        """Most Q words held at once, counted word by word."""
        times = self.slot_times()
        events = []
        for key in times:
            for store, load in times[key]:
                for shift in (0, self.period):
                    events.append((store + shift, 1))
                    events.append((load + shift, -1))
        events.sort(key=lambda event: (event[0], event[1]))
        live = 0
        most = 0
        for _, step in events:
            live += step
            most = max(most, live)
        return most


def unrolled(schedule, iterations):
    for iteration in range(iterations):
        offset = iteration * schedule.period
        for read in schedule.reads:
            yield "read", iteration, dict(read, cycle=read["cycle"] + offset)
        for write in schedule.writes:
            yield "write", iteration, dict(write, cycle=write["cycle"] + offset)


def describe(access):
    return (f"layer {access['layer']} block column {access['column']} "
            f"APP word {access['app']} (row group {access['group']}) at cycle {access['cycle']}")


def prove(schedule, iterations=3):
    """Return a list of failed properties, each naming its word."""
    failures = []
    rate = schedule.rate
    events = list(unrolled(schedule, iterations))

    # APP: read, write one cycle before the next read, by layer
    by_word = {}
    for kind, iteration, access in events:
        by_word.setdefault(access["app"], []).append((access["cycle"], kind, iteration, access))
    for word, accesses in sorted(by_word.items()):
        accesses.sort(key=lambda item: (item[0], item[1] == "read"))
        pending = None
        last_write = None
        for cycle, kind, iteration, access in accesses:
            if kind == "read":
                if pending is not None:
                    failures.append(f"rate {rate} iteration {iteration}: {describe(access)} "
                                    f"is read before layer {pending['layer']} writes it "
                                    f"(its read at cycle {pending['cycle']})")
                elif last_write is not None and last_write["cycle"] >= cycle:
                    failures.append(f"rate {rate} iteration {iteration}: {describe(access)} "
                                    f"is read on the edge of its write")
                pending = access
            else:
                if pending is None or pending["layer"] != access["layer"]:
                    failures.append(f"rate {rate} iteration {iteration}: {describe(access)} "
                                    f"is written without its read")
                pending = None
                last_write = access

    # message words: no read and write of one address on one edge, write before the next read
    by_message = {}
    for kind, iteration, access in events:
        by_message.setdefault(access["message"], []).append((access["cycle"], kind, access))
    for address, accesses in sorted(by_message.items()):
        cycles = {}
        for cycle, kind, access in accesses:
            cycles.setdefault(cycle, set()).add(kind)
        for cycle, kinds in cycles.items():
            if len(kinds) > 1:
                failures.append(f"rate {rate}: message word {address} is read and written "
                                f"at cycle {cycle}")
        accesses.sort(key=lambda item: item[0])
        kinds = [kind for _, kind, _ in accesses]
        if any(kinds[i] == kinds[i + 1] for i in range(len(kinds) - 1)):
            failures.append(f"rate {rate}: message word {address} is not read and written in turn")

    # write ports, shared by the APP and message writes, and write phases
    cycles = {}
    for kind, iteration, access in events:
        if kind == "write":
            if access["cycle"] in cycles:
                failures.append(f"rate {rate}: two writes at cycle {access['cycle']}")
            cycles[access["cycle"]] = access
    phases = {}
    for kind, iteration, access in events:
        if kind == "write":
            key = (iteration, access["layer"])
            first, last = phases.get(key, (access["cycle"], access["cycle"]))
            phases[key] = (min(first, access["cycle"]), max(last, access["cycle"]))
    ordered = sorted(phases.items(), key=lambda item: item[1][0])
    for (key, (_, last)), (next_key, (first, _)) in zip(ordered, ordered[1:]):
        if first <= last:
            failures.append(f"rate {rate}: write phase of layer {next_key[1]} starts at cycle "
                            f"{first}, before layer {key[1]} ends at {last}")

    # state banks: a layer's writes finish with its bank before the bank is built again
    layers = len(schedule.layers)
    for (iteration, layer), (_, last) in phases.items():
        index = iteration * layers + layer + 2
        later = [access["cycle"] for kind, it, access in events if kind == "read"
                 and it * layers + access["layer"] == index]
        if later and min(later) + STORE_AFTER_READ < last - LOAD_BEFORE_WRITE:
            failures.append(f"rate {rate}: state bank of layer {layer} is rebuilt at cycle "
                            f"{min(later) + STORE_AFTER_READ} while it serves writes")

    # Q store: each slot is read by its own layer before the next store
    by_slot = {}
    for kind, iteration, access in events:
        chunk = schedule.chunk[(access["layer"], access["position"])]
        slot = WORDS * chunk + access["group"]
        if kind == "read":
            cycle = access["cycle"] + STORE_AFTER_READ
        else:
            cycle = access["cycle"] - LOAD_BEFORE_WRITE
        by_slot.setdefault(slot, []).append((cycle, kind == "read", iteration, access))
    for slot, accesses in sorted(by_slot.items()):
        accesses.sort(key=lambda item: (item[0], item[1]))
        held = None
        for cycle, store, iteration, access in accesses:
            if store:
                if held is not None:
                    failures.append(f"rate {rate} iteration {iteration}: Q slot {slot} of "
                                    f"{describe(held)} is overwritten at cycle {cycle} before use")
                held = access
            else:
                if held is None or held["layer"] != access["layer"] or \
                        held["position"] != access["position"]:
                    failures.append(f"rate {rate} iteration {iteration}: Q slot {slot} read for "
                                    f"{describe(access)} holds another word")
                held = None

    # degrees of consecutive layers
    degrees = schedule.degrees
    for layer in range(layers):
        following = degrees[(layer + 1) % layers]
        if degrees[layer] > following + 1:
            failures.append(f"rate {rate}: layer {layer} has degree {degrees[layer]}, "
                            f"the next only {following}")
    return failures


def rom_text(schedules):
    lines = ["// generated by tools/ldpc_schedule.py from the base matrices, do not edit", ""]
    depth = WORDS * max(schedule.chunks for schedule in schedules)
    lines.append(f"localparam int SCHEDULE_QSTORE_WORDS = {depth};")
    for schedule in schedules:
        name = "HALF" if schedule.rate == "1/2" else "TWO_THIRDS"
        lines.append(f"localparam int SCHEDULE_LAYERS_{name} = {len(schedule.layers)};")
    lines.append("")

    # layer table
    lines.append("// degree, first circulant")
    lines.append("function automatic logic [10:0] schedule_layer(input logic code_rate, "
                 "input logic [3:0] layer_index);")
    lines.append("  case ({code_rate, layer_index})")
    for schedule in schedules:
        index = RATE_INDEX[schedule.rate]
        for layer, degree in enumerate(schedule.degrees):
            value = (degree << 7) | schedule.bases[layer]
            lines.append(f"    5'h{(index << 4) | layer:02x}: return 11'h{value:03x};")
    lines.append("    default: return 11'h000;")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")

    # read table
    lines.append("// block column, shift, Q chunk of each circulant in read order")
    lines.append("function automatic logic [15:0] schedule_read(input logic code_rate, "
                 "input logic [6:0] circulant_index);")
    lines.append("  case ({code_rate, circulant_index})")
    for schedule in schedules:
        index = RATE_INDEX[schedule.rate]
        for layer, circulants in enumerate(schedule.layers):
            for p, (column, shift) in enumerate(circulants):
                chunk = schedule.chunk[(layer, p)]
                value = (column << 11) | (shift << 4) | chunk
                address = (index << 7) | (schedule.bases[layer] + p)
                lines.append(f"    8'h{address:02x}: return 16'h{value:04x};")
    lines.append("    default: return 16'h0000;")
    lines.append("  endcase")
    lines.append("endfunction")
    lines.append("")

    # write table
    lines.append("// read position, first word, block column, shift, Q chunk in write order")
    lines.append("function automatic logic [22:0] schedule_write(input logic code_rate, "
                 "input logic [6:0] circulant_index);")
    lines.append("  case ({code_rate, circulant_index})")
    for schedule in schedules:
        index = RATE_INDEX[schedule.rate]
        for layer, circulants in enumerate(schedule.layers):
            position_of = {column: p for p, (column, _) in enumerate(circulants)}
            for j, (column, first_word) in enumerate(schedule.orders[layer]):
                p = position_of[column]
                shift = circulants[p][1]
                chunk = schedule.chunk[(layer, p)]
                value = (p << 19) | (first_word << 16) | (column << 11) | (shift << 4) | chunk
                address = (index << 7) | (schedule.bases[layer] + j)
                lines.append(f"    8'h{address:02x}: return 23'h{value:06x};")
    lines.append("    default: return 23'h000000;")
    lines.append("  endcase")
    lines.append("endfunction")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--write", metavar="FILE", help="write the ROM include")
    parser.add_argument("--check", metavar="FILE", help="fail unless FILE matches the schedule")
    parser.add_argument("--write-order", metavar="FILE",
                        help="replace write orders ('rate layer column:first_word ...')")
    arguments = parser.parse_args()

    overrides = read_overrides(arguments.write_order) if arguments.write_order else {}
    schedules = []
    failures = []
    for rate in ldpc_codes.RATES:
        try:
            ldpc_codes.check(rate)
            schedule = Schedule(rate, overrides)
            schedule.assign_chunks()
        except (ScheduleError, ValueError) as error:
            failures.append(str(error))
            continue
        problems = prove(schedule)
        failures.extend(problems)
        schedules.append(schedule)
        print(f"rate {rate}: {len(schedule.layers)} layers, {schedule.circulants} circulants, "
              f"{schedule.period} cycles per iteration, Q store {schedule.chunks} chunks "
              f"({WORDS * schedule.chunks} words), at most {schedule.live_words()} words live, "
              f"{'pass' if not problems else f'{len(problems)} failures'}")
        if schedule.period != ITERATION_CYCLES:
            failures.append(f"rate {rate}: {schedule.period} cycles per iteration, "
                            f"expected {ITERATION_CYCLES}")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1

    text = rom_text(schedules)
    if arguments.write:
        with open(arguments.write, "w") as handle:
            handle.write(text)
        print(f"wrote {arguments.write}")
    if arguments.check:
        with open(arguments.check) as handle:
            if handle.read() != text:
                print(f"FAIL {arguments.check} differs from the schedule")
                return 1
        print(f"{arguments.check} matches")
    print("SCHEDULE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
