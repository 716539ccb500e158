#!/usr/bin/env python3
# ============================================================================
# r28_second_path.py : trial units of a second host-alignment path
# ============================================================================

import pathlib
import sys

RULE = "  // --------------------------------------------------------------------------\n"


def cut(text, begin, end):
    first = text.find(begin)
    last = text.find(end, first)
    if first < 0 or last < 0:
        sys.exit(f"r28_second_path: section not found in pfe_place.sv: {(begin if first < 0 else end).strip()}")
    return text[first:last]


def replace_once(text, old, new):
    if old not in text:
        sys.exit(f"r28_second_path: text not found in pfe_place.sv: {old.strip().splitlines()[0]}")
    return text.replace(old, new, 1)


def path_unit(place):
    body = cut(place, "  typedef struct packed {\n    logic [255:0] data;", RULE + "  // Output queue")
    for line in ("  logic         queue_full;\n", "  logic [COUNT_BITS-1:0] queue_count;\n",
                 "  link_beat_t   partial;\n", "  link_beat_t   new_beat;\n",
                 "  logic         flush_old;\n", "  logic         push_new;\n",
                 "  assign queue_full = queue_count == COUNT_BITS'(DEPTH);\n"):
        body = replace_once(body, line, "")
    body = replace_once(body, "  logic         partial_aged;\n",
                        "  logic         partial_aged;\n  link_beat_t   partial;\n  link_beat_t   new_beat;\n")
    return ("// ============================================================================\n"
            "// pfe_place_path.sv : one host-alignment path, cut from pfe_place\n"
            "// ============================================================================\n\n"
            "module pfe_place_path\n  import pfe_pkg::*;\n(\n"
            "  input  logic         clock,\n  input  logic         reset,\n  input  logic         scan_en,\n"
            "  input  logic         in_valid,\n  input  logic         in_ready,\n  input  run_t         in_run,\n"
            "  input  logic         queue_full,\n  output logic [369:0] partial_out,\n"
            "  output logic [369:0] new_beat_out,\n  output logic         flush_old,\n"
            "  output logic         push_new\n);\n\n"
            + body
            + "  assign partial_out  = partial;\n  assign new_beat_out = new_beat;\n\nendmodule\n")


QUEUE = """  // --------------------------------------------------------------------------
  // Output queue, two writes a cycle from four offers
  // --------------------------------------------------------------------------

  link_beat_t              queue [DEPTH];
  link_beat_t              head;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic                    queue_empty;
  logic                    offered;
  logic                    bypass;
  logic                    send;
  logic [5:0]              credits;
  logic                    credit_pulse;
  logic [3:0]              offers;
  link_beat_t              offer_beat [4];
  logic [1:0]              port_valid;
  link_beat_t              port_beat [2];
  logic                    queue_first;
  logic                    queue_second;
  logic [POINTER_BITS-1:0] second_pointer;

  assign offers     = {push_of[1], push_of[0], flush_of[1], flush_of[0]};
  assign offer_beat = '{partial_of[0], partial_of[1], new_beat_of[0], new_beat_of[1]};

  always_comb begin
    port_valid = 2'b00;
    port_beat  = '{new_beat_of[1], new_beat_of[1]};
    for (int slot = 3; slot >= 0; slot--) begin
      if (offers[slot]) begin
        port_beat[1] = port_beat[0];
        port_valid[1] = port_valid[0];
        port_beat[0] = offer_beat[slot];
        port_valid[0] = 1'b1;
      end
    end
  end

  assign in_ready       = queue_count_all < COUNT_BITS'(DEPTH - 1);
  assign queue_empty    = queue_count_all == '0;
  assign offered        = port_valid[0];
  assign bypass         = queue_empty && offered && credits != 6'd0;
  assign send           = (!queue_empty || offered) && credits != 6'd0;
  assign queue_first    = port_valid[0] && !bypass;
  assign queue_second   = port_valid[1];
  assign second_pointer = write_pointer + POINTER_BITS'(queue_first);

  logic [DEPTH-1:0] queue_select;
  logic [DEPTH-1:0] queue_clock;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_queue_entry
    assign queue_select[entry] = (queue_first && write_pointer == POINTER_BITS'(entry))
                              || (queue_second && second_pointer == POINTER_BITS'(entry));

    pfe_clock_gate u_queue_clock_gate (
      .clock       (clock),
      .enable      (queue_select[entry]),
      .test_enable (scan_en),
      .gated_clock (queue_clock[entry])
    );

    link_beat_t beat;

    always_ff @(posedge queue_clock[entry]) begin
      if (queue_first && write_pointer == POINTER_BITS'(entry)) begin
        beat <= port_beat[0];
      end else begin
        beat <= port_beat[1];
      end
    end

    assign queue[entry] = beat;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer   <= '0;
      read_pointer    <= '0;
      queue_count_all <= '0;
    end else begin
      write_pointer   <= write_pointer + POINTER_BITS'(queue_first) + POINTER_BITS'(queue_second);
      read_pointer    <= read_pointer + POINTER_BITS'(send && !bypass);
      queue_count_all <= queue_count_all + COUNT_BITS'(queue_first) + COUNT_BITS'(queue_second)
                       - COUNT_BITS'(send && !bypass);
    end
  end

"""


def two_path_unit(place):
    text = replace_once(place, "module pfe_place\n", "module pfe_place_two\n")
    text = replace_once(text, "  input  run_t         in_run,\n",
                        "  input  logic [1:0]   in_use,\n  input  run_t         in_runs [2],\n")
    declarations = cut(text, "  localparam int DEPTH", RULE + "  // Run decode")
    path = cut(text, RULE + "  // Run decode", RULE + "  // Output queue")
    path = path.replace("in_run.", "in_run_path.")
    path = replace_once(path, "assign take       = in_valid && in_ready;",
                        "assign take       = in_valid && in_ready && in_use[path_index];")
    path = replace_once(path, "  logic         queue_full;\n", "")
    path = replace_once(path, "  logic [COUNT_BITS-1:0] queue_count;\n", "")
    path = replace_once(path, "assign queue_full = queue_count == COUNT_BITS'(DEPTH);",
                        "assign queue_full = queue_count_all == COUNT_BITS'(DEPTH);")
    paths = ("  logic [COUNT_BITS-1:0] queue_count_all;\n"
             "  link_beat_t partial_of [2];\n  link_beat_t new_beat_of [2];\n"
             "  logic [1:0] flush_of;\n  logic [1:0] push_of;\n\n"
             "  for (genvar path_index = 0; path_index < 2; path_index++) begin : g_path\n"
             "    run_t in_run_path;\n    logic queue_full;\n"
             "    assign in_run_path = in_runs[path_index];\n"
             + path
             + "    assign partial_of[path_index]  = partial;\n    assign new_beat_of[path_index] = new_beat;\n"
             "    assign flush_of[path_index]    = flush_old;\n    assign push_of[path_index]     = push_new;\n"
             "  end\n\n")
    tail = text[text.index(RULE + "  // Credits and link start"):]
    tail = replace_once(tail, """    if (!queue_empty) begin
      head = queue[read_pointer];
    end else if (flush_old) begin
      head = partial;
    end else begin
      head = new_beat;
    end""", """    if (!queue_empty) begin
      head = queue[read_pointer];
    end else begin
      head = port_beat[0];
    end""")
    tail = cut(tail, RULE + "  // Credits and link start", RULE + "  // Checks") + "endmodule\n"
    head = text[:text.index("  typedef struct packed {\n    logic [255:0] data;")]
    structure = cut(text, "  typedef struct packed {\n    logic [255:0] data;", "  localparam int DEPTH")
    head = replace_once(head, "// pfe_place.sv : host-alignment merge, credits and link register",
                        "// pfe_place_two.sv : trial placement unit with two paths")
    return head + structure + declarations + paths + QUEUE + tail


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: r28_second_path.py PFE_PLACE_SV OUTPUT_DIR")
    place = pathlib.Path(sys.argv[1]).read_text()
    out = pathlib.Path(sys.argv[2])
    out.mkdir(parents=True, exist_ok=True)
    (out / "pfe_place_path.sv").write_text(path_unit(place))
    (out / "pfe_place_two.sv").write_text(two_path_unit(place))
    print(f"r28_second_path: pfe_place_path.sv and pfe_place_two.sv in {out}")


main()
