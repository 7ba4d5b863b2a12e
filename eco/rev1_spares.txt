# Spare cells that metal revision 1 rewires, one instance name a line
