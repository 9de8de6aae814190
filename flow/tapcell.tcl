# Rows stop 2.42 um short of each macro's top and bottom edges. The macro's
# n-well ends 0.225 um inside its edge and a row's 0.39 um outside its own,
# so a row whose n-well faced a macro any closer would leave less p-well
# between the two than the 1.8 um of rule NW.b1.
cut_rows -halo_width_y 2.42
