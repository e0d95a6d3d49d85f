0000000007
1571198e2b
150125879a
1510d98fc1
15201a2109
1531e6a11a
15410d4411
1550f2b536
