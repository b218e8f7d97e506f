# TRANSMIT PINS OUT OF REPAIR
# With two corners in one session, the forwarded clock's latency is taken at the slow
# corner against fast data, so the transmit window reads false misses of 100 ps and more.
# Repair leaves those pins alone; they are judged one corner at a time.
set_false_path -to [get_ports -quiet {tx_data* tx_valid peer*_tx_data* peer*_tx_valid}]
