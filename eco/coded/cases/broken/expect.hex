00000001f
000305976
104301742
13e30cbea
00010ca33
104106eb6
13e10c87d
00010aa37
104109397
13e1014d3
000101316
104104cd9
13e10214d
000105b9e
104103fc9
13e108f7b
00010bace
104104e47
13e108e70
00010ddeb
0053067e9
00510f1ee
104106131
13e107dc3
00010679f
104102f55
13e101a8c
0001024f0
104100cf5
13e10c5e5
002b0289f
002906e46
