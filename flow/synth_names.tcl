# Sourced by the synthesis read step (SYNTH_CANONICALIZE_TCL), right after the RTL is read.
#
# The RTL keeps several register arrays as unpacked arrays (the gain sequencer's column
# queue and blend words, among others), which the reader turns into memories. Yosys's
# memory_share would merge each array's words into one wide word, and memory_map would
# then name the flip-flops by bit of that wide word (queue[0][100]), not by element and
# bit as the RTL declares them (queue[1][36]). Mapping the arrays here without widening
# keeps one word per element, so every flip-flop carries its RTL element's name and the
# register-by-register comparison of the final netlist with the RTL can pair them.
# The logic is the same: only the order of mapping and the word split change.
yosys proc
yosys memory -nowiden
yosys opt_clean
