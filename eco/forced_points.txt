# Register pins that the ECO rebuilds whatever the random patterns show. Each
# follows from a line of the RTL change that only rare inputs reach.

# READ now reaches 0x0A: the error decode of a header
u_command_parser.response_type*/D
u_command_parser.response_code*/D
u_command_parser.resume_discard*/D
u_command_parser.state*/D

# ROUND_STATUS [15:0] in the read multiplexer, and the ID's version, in each
# of the eight response words. Bits 31 to 16 read 0 for 0x0A as for any
# address outside the map.
u_command_parser.response_words[n]/D bits 0-15 32-47 64-79 96-111 128-143 160-175 192-207 224-239
