#!/usr/bin/env python3
# ============================================================================
# late_copy.py : RTL copy with selectable late load groups
# ============================================================================

import argparse
import pathlib
import re
import shutil
import sys


# ----------------------------------------------------------------------------
# Text edits
# ----------------------------------------------------------------------------
def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        sys.exit(f"late_copy.py: {where}: expected one match of {old!r}, found {count}")
    return text.replace(old, new, 1)


def always_block(text, first_lines, where):
    """The always block that starts with first_lines, up to its closing end."""
    start = text.find(first_lines)
    if start < 0 or text.count(first_lines) != 1:
        sys.exit(f"late_copy.py: {where}: block {first_lines.splitlines()[1].strip()!r} not found once")
    end = text.index("\n    end\n", start) + len("\n    end\n")
    return text[start:end]


# Each select is (name, group, signal). A late copy is made of each signal,
# and the flag of each group is read from the plusarg +late=GROUP at time 0.
def late_groups(delay, selects):
    groups = list(dict.fromkeys(group for _, group, _ in selects))
    signals = list(dict.fromkeys(signal for _, _, signal in selects))
    lines = ["", "    // Late load groups"]
    for group in groups:
        lines.append(f"    reg late_{group};")
    for group in groups:
        lines.append(f"    initial late_{group} = $test$plusargs(\"late={group}\");")
    lines.append("")
    for signal in signals:
        lines.append(f"    wire {signal}_late;")
        lines.append(f"    assign #({delay}) {signal}_late = {signal};")
    lines.append("")
    for name, group, signal in selects:
        lines.append(f"    wire {name} = late_{group} ? {signal}_late : {signal};")
    return "\n".join(lines) + "\n"


def add_late_groups(text, anchor, delay, selects, where):
    return replace_once(text, anchor, anchor + late_groups(delay, selects), where)


# ----------------------------------------------------------------------------
# gfr_update: event pop and mover read
# ----------------------------------------------------------------------------
def edit_update(text, delay):
    where = "gfr_update.v"

    # Sequencer state against the event registers
    text = add_late_groups(text, "    assign fifo_pop = idle & sweep_done & event_waiting;\n", delay, [
        ("fifo_pop_state", "update_state", "fifo_pop"),
        ("fifo_pop_events", "update_events", "fifo_pop"),
    ], where)
    text = replace_once(text,
                        "                    if (fifo_pop) begin\n"
                        "                        if (fifo_data[43:42] == OP_BAD) begin\n",
                        "                    if (fifo_pop_state) begin\n"
                        "                        if (fifo_data[43:42] == OP_BAD) begin\n", where)
    text = replace_once(text,
                        "                if (fifo_pop) begin\n"
                        "                    event_op   <= fifo_data[43:42];\n",
                        "                if (fifo_pop_events) begin\n"
                        "                    event_op   <= fifo_data[43:42];\n", where)

    # Mover read decision against the macro read request
    text = replace_once(text, "    assign upd_rd         = event_read | mover_read;\n",
                        late_groups(delay, [
                            ("event_waiting_decision", "move_decision", "event_waiting"),
                            ("mover_read_decision", "move_decision", "mover_read"),
                            ("mover_read_request", "move_read", "mover_read"),
                        ])
                        + "\n    assign upd_rd         = event_read | mover_read_request;\n", where)
    text = replace_once(text,
                        "                S_MOVE_READ: begin\n"
                        "                    if (event_waiting) begin\n"
                        "                        state <= S_IDLE;\n"
                        "                    end else if (mover_read) begin\n",
                        "                S_MOVE_READ: begin\n"
                        "                    if (event_waiting_decision) begin\n"
                        "                        state <= S_IDLE;\n"
                        "                    end else if (mover_read_decision) begin\n", where)
    return text


# ----------------------------------------------------------------------------
# gfr_egress: open packet against m_axis_tvalid
# ----------------------------------------------------------------------------
def edit_egress(text, delay):
    where = "gfr_egress.v"
    text = add_late_groups(text, "    wire port_running = ~rst & ~rst_port;\n", delay, [
        ("port_running_open", "egress_open", "port_running"),
        ("rst_port_valid", "egress_valid", "rst_port"),
    ], where)

    block = always_block(text, "    always @(posedge clk) begin\n        if (por)\n            out_pkt <= 1'b0;\n",
                         where)
    if block.count("port_running &&") != 2:
        sys.exit(f"late_copy.py: {where}: out_pkt block does not read port_running twice")
    text = text.replace(block, block.replace("port_running &&", "port_running_open &&"), 1)

    text = replace_once(text,
                        "        if (rst | rst_port)\n            m_axis_tvalid <= 1'b0;\n",
                        "        if (rst | rst_port_valid)\n            m_axis_tvalid <= 1'b0;\n", where)
    return text


# ----------------------------------------------------------------------------
# gfr_ingress: port_ready against the MAC
# ----------------------------------------------------------------------------
def edit_ingress(text, delay):
    where = "gfr_ingress.v"
    text = add_late_groups(text, "    reg         ready_q;\n", delay, [
        ("s_axis_tready_port", "ingress_ready", "s_axis_tready"),
    ], where)
    text = replace_once(text, "        port_ready <= s_axis_tready;\n", "        port_ready <= s_axis_tready_port;\n",
                        where)
    return text


def keep_lines(block, dropped):
    """Lines of block without the assignments that match dropped, nor an if left without a body."""
    kept = []
    for line in block.splitlines(True):
        if re.match(dropped, line):
            if kept and re.match(r"\s*if \(.*\)\s*$", kept[-1]):
                kept.pop()
            continue
        kept.append(line)
    return kept


# ----------------------------------------------------------------------------
# gfr_regs_port: state against reg_ack
# ----------------------------------------------------------------------------
# The access-sequence block is split in two, one assigning state and one
# assigning reg_ack, so that each can read its own copy of link_rst.
def edit_regs_port(text, delay):
    where = "gfr_regs_port.v"
    text = add_late_groups(text, "    wire link_rst    = rst | core_rst;\n", delay, [
        ("link_rst_state", "port_state", "link_rst"),
        ("link_rst_ack", "port_ack", "link_rst"),
    ], where)

    block = always_block(text, "    always @(posedge clk) begin\n        if (rst) begin\n            state   <= S_IDLE;\n",
                         where)
    state_block = "".join(keep_lines(block, r"\s*reg_ack\s*<=")).replace("link_rst", "link_rst_state")
    ack_block = "".join(keep_lines(block, r"\s*state\s*<=")).replace("link_rst", "link_rst_ack")
    if state_block.count("link_rst_state") != 2 or ack_block.count("link_rst_ack") != 1:
        sys.exit(f"late_copy.py: {where}: the access sequence does not read link_rst as expected")
    return text.replace(block, state_block + "\n" + ack_block, 1)


# ----------------------------------------------------------------------------
# Copy
# ----------------------------------------------------------------------------
EDITS = {
    "gfr_update.v": edit_update,
    "gfr_egress.v": edit_egress,
    "gfr_ingress.v": edit_ingress,
    "gfr_regs_port.v": edit_regs_port,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=pathlib.Path)
    parser.add_argument("destination", type=pathlib.Path)
    parser.add_argument("--delay", default="0.1", help="delay of the late copies in ns")
    args = parser.parse_args()

    if args.destination.exists():
        shutil.rmtree(args.destination)
    shutil.copytree(args.source, args.destination)
    for name, edit in EDITS.items():
        path = args.destination / name
        path.write_text(edit(path.read_text(), args.delay))
    print(f"late_copy.py: {args.destination} with late groups of {args.delay} ns")


if __name__ == "__main__":
    main()
