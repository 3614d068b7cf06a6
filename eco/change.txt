# Release 1.3 ECO: a best-effort list with no gain is sent as its header alone
#
# One gate a line: name, spare type, the flop data input it drives (or -), and its inputs as PIN=SIGNAL.
# The gates that feed no register are picked in this order, and then the rest by their register's setup slack.
# A signal is qn:REGISTER (the register's inverted output), d:REGISTER (the net on the register's data
# input before the ECO), port:PORT (behind its input buffer) or gate:NAME (an earlier line's output).
# A gate that drives a data input takes that register's old data net as an input, so the old logic stays.

# Select the context being sent
send_ctx      inv    -                        A=qn:u_flip.send_ctx
no_gain       aoi22  -                        A1=gate:send_ctx A2=qn:u_flip.held_no_gain[1] B1=qn:u_flip.send_ctx B2=qn:u_flip.held_no_gain[0]
held          aoi22  -                        A1=gate:send_ctx A2=qn:u_flip.held[1] B1=qn:u_flip.send_ctx B2=qn:u_flip.held[0]

# Low while a no-gain list's header is loaded
no_gain_held  and2   -                        A=gate:no_gain B=gate:held
no_gain_start and2   -                        A=gate:no_gain_held B=qn:u_flip.sending
keep_flips    oai21  -                        A1=qn:u_flip.dec_out_valid A2=port:dec_out_ready B=gate:no_gain_start
header_only   inv    -                        A=gate:keep_flips

# Mark the header as the last beat, out of reset only, which the valid flop's next state gives
# The valid flop's data input is high exactly when reset is off at a header load, so it stands in for rst_n.
last_valid    and2   -                        A=d:u_flip.dec_out_valid B=gate:header_only
last          or2    d:u_flip.dec_out_last     A=d:u_flip.dec_out_last B=gate:last_valid

# Clear the flip count of the header and the data beats
count0        and2   d:u_flip.dec_out_data[10] A=d:u_flip.dec_out_data[10] B=gate:keep_flips
count1        and2   d:u_flip.dec_out_data[11] A=d:u_flip.dec_out_data[11] B=gate:keep_flips
count2        and2   d:u_flip.dec_out_data[12] A=d:u_flip.dec_out_data[12] B=gate:keep_flips
count3        and2   d:u_flip.dec_out_data[13] A=d:u_flip.dec_out_data[13] B=gate:keep_flips
beats0        and2   d:u_flip.beats_left[0]    A=d:u_flip.beats_left[0] B=gate:keep_flips
beats1        and2   d:u_flip.beats_left[1]    A=d:u_flip.beats_left[1] B=gate:keep_flips
beats2        and2   d:u_flip.beats_left[2]    A=d:u_flip.beats_left[2] B=gate:keep_flips
