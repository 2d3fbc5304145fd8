000
001
002
003
004
006
007
008
009
00f
011
013
014
017
019
01a
01b
01c
01d
01e
01f
020
021
022
023
024
028
029
02b
02d
034
035
036
037
038
039
03a
03b
03c
03d
03e
03f
040
041
042
043
044
046
047
048
049
051
055
064
066
070
072
073
074
075
076
077
078
079
07a
07b
07c
07d
07e
07f
080
081
082
083
084
085
086
087
088
089
08a
08b
08c
08e
091
094
0a3
0a4
0b2
0b4
0b6
0b7
0b8
0b9
0ba
0bb
0bc
0bd
0be
0bf
0c0
0c1
0c2
0c3
0c4
0c5
0c6
0c7
0c8
0c9
0ca
0cc
0cd
0ce
0d7
0d8
0dc
0dd
0de
0df
0e0
0e1
0e2
0e3
0e4
0e5
0e6
0e7
0e8
0ea
0ec
0ee
0f1
0f2
0f3
0f8
0fa
0fb
0fd
0fe
0ff
fff
