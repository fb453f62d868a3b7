# ==============================================================================
# nagara_top_command.eco : fast command 011 as BCR and ECR, in metal alone
# ==============================================================================
# Release 1.6's change of function (Nagara-SRC Interface, section 4.2), made
# on release 1.5's routed top with the spare cells of group 27, which lies
# about 20 um from the decoder's cells. The words are those of
# nagara_top_spare_test.eco; no cell is added, removed, moved or resized.
#
# The decode as synthesis mapped it in release 1.5's routed netlist. The
# command is {first, middle, last} = {command_bits[1], command_bits[0],
# command_pad}, and command_done is bits_left == 1:
#
#   _04311_ nor2  (A command_bits[0], B command_bits[1])          -> _01389_
#   _04312_ nand4 (A bits_left[0], B ~bits_left[1] (_01388_),
#                  C command_pad, D _01389_)                       -> _01390_
#           _01390_ is the inverted BCR strobe; it feeds the BCID
#           logic (_04313_, _05171_, _05173_) alone.
#   _04346_ nor3  (A bits_left[1], B command_bits[1], C command_pad) -> _01424_
#   _04347_ and3  (A command_bits[0], B bits_left[0], C _01424_)   -> _01425_
#           _01425_ is the ECR strobe; it feeds the L0ID logic and the
#           L0ID clock gate's enable.
#
# BCR loses its middle-bit term: _04311_'s A input goes to a tie low, so
# _01389_ becomes ~command_bits[1] and the nand4 decodes "done, first 0,
# last 1".
#
# ECR loses its last-bit term. Tying _04346_'s C input low would route
# command_pad again, whose released wiring reaches Metal4; bits_left[1] and
# its inverse _01388_ reach Metal4 and Metal5 too. The term is dropped with
# the group's mux2 on nets that lie in Metal1 to Metal3 instead:
#
#   C' = _01390_ ? _01424_ : 1
#
# Where _01390_ is low (BCR decoded after the change: bits_left[0],
# ~bits_left[1], command_pad, ~command_bits[1]) C' is 1, otherwise C' is
# _01424_ (~bits_left[1], ~command_bits[1], ~command_pad). So
# and3(command_bits[0], bits_left[0], C') = command_bits[0] & bits_left[0]
# & ~bits_left[1] & ~command_bits[1] for every state and input, which is
# "done, first 0, middle 1", the patched RTL's event_reset
# (eco/nagara_top_command.patch), with no term taken from unreachable
# states.
#
# Tie loads after the change (the kit's fanout limit is 8): spare_27_high 5,
# spare_27_low_0 7, spare_27_low_1 7. The mux2's select leaves spare_27_high
# before its A0 input joins it, so no tie net holds two pins of one cell.

connect spare_27_mux2/S  _01390_
connect spare_27_mux2/A1 _01424_
connect spare_27_mux2/A0 spare_27_high
connect spare_27_mux2/X  eco_event_reset_term
move    _04347_/C        eco_event_reset_term
move    _04311_/A        spare_27_low_1
