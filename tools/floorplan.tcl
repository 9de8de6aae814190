source $::env(SCAN_SWAP_TCL)

# Every later step times the layout as sign-off does, by tables. The
# router's own extraction gives about 10% less wire capacitance than
# sign-off's at the slow corner (maximum RC), and a chain of weak inverters
# on the table write data read 6.84 ns there against 7.45 ns at sign-off, so
# late data is taken 10% slower. The setting is kept in the database.
set_signoff_aim -plain -share 1.1

# sign-off wants a buffer between every port and the logic
set_signoff_parts -bare_ports 0
