0628
1a38
2638
3608
4628
5618
0608
1a18
2e38
3e18
4e38
5608
0a18
1e18
2218
3618
4228
5238
0e18
1218
2e28
3628
4e08
5628
0e38
1e28
2628
3228
4a38
5208
0e08
1a18
2e38
3618
4a38
5e28
0638
1e38
2a18
3a08
4a38
5a08
0238
1a28
2a38
3228
4e28
5a08
0638
1638
2e08
3e28
4218
5628
0a18
1a08
2608
3238
4228
5238
0e18
1628
2a18
3a38
4a18
5a08
0638
1628
2228
3608
4a18
5a18
0a18
1208
2a18
3a38
4a08
5e18
0e38
1e18
2a28
3628
4a38
5228
0a08
1a38
2608
3218
4a18
5208
0e08
1a38
2e18
3e08
4218
5218
0a28
1a18
2a18
3618
4a38
5618
0228
1238
2a38
3e38
4618
5608
0208
1e18
2a28
3218
4618
5228
0a38
1e28
2a18
3e38
4638
5a08
0218
1a08
2a18
3e08
4e18
5608
0238
1638
2a18
3e28
4e38
5238
0e08
1a08
2228
3638
4638
5638
0628
1e28
2a38
3218
4e28
5a28
0218
1a38
2e28
3238
4638
5628
0608
1218
2a28
3618
4228
5a38
0608
1a18
2e28
3a38
4238
5e18
0608
1a38
2e28
3a18
4218
5a38
0a28
1e28
2e18
3e08
4618
5618
0e18
1608
2218
3e28
4638
5e08
0a38
1228
2638
3618
4618
5e38
0228
1a38
2238
3608
4a18
5e08
0238
1a18
2628
3638
4618
5618
0e38
1e08
2638
3a18
4e08
5218
0208
1a28
2a28
3a28
4e38
5a18
0208
1208
2208
3238
4608
5638
0638
1628
2628
3e18
4628
5a18
0628
1608
2608
3618
4a38
5208
0e38
1218
2a28
3a38
4228
5e38
0208
1608
2218
3608
4a28
5638
0608
1238
2a18
3618
4618
5638
0a38
1a08
2e28
3638
4218
5228
0a18
1e38
2228
3228
4e08
5608
0618
1a38
2a38
3208
4a28
5a08
0618
1208
2618
3a28
4238
5a28
0a08
1a28
2208
3228
4228
5a38
0a28
1a28
2218
3628
4e08
5618
0e38
1a38
2e38
3a38
4628
5a38
0a08
1a38
2238
3e18
4a18
5608
0e38
1618
2a18
3a08
4e08
5608
0a28
1a18
2228
3a18
4628
5638
0e08
1a38
2208
3208
4a28
5238
0e08
1228
2618
3228
4e38
5a38
0a38
1a28
2a08
3a18
4a08
5e28
0a38
1638
2238
3208
4218
5208
0e08
1e18
2628
3e18
4e08
5a28
0e28
1e38
2228
3e18
4608
5218
0608
1a08
2e38
3228
4e08
5e28
0e38
1208
2a38
3e18
4e08
5e08
0228
1628
2218
3a18
4e28
5618
0a38
1628
2208
3a08
4a08
5218
0e18
1208
2e28
3238
4e28
5e18
0e18
1618
2628
3228
4218
5608
0e08
1a38
2238
3a38
4a38
5a38
0628
1638
2a28
3608
4e38
5e18
0a18
1608
2a38
3e38
4a08
5228
0a18
1e28
2e08
3e08
4628
5a18
0a18
1218
2608
3a38
4638
5a18
0238
1638
2638
3e38
4238
5a08
0a18
1e38
2618
3a08
4628
5608
0a08
1e08
2a08
3628
4208
5608
0e08
1a08
2238
3e28
4a08
5228
0e08
1628
2a18
3a18
4638
5228
0e28
1a18
2238
3228
4e38
5a18
0e38
1208
2e18
3a38
4618
5a18
0a18
1228
2a18
3638
4628
5238
0638
1a08
2638
3e38
4628
5208
0e18
1638
2e18
3218
4a08
5638
0638
1608
2638
3608
4228
5e18
0e08
1e38
2a08
3e38
4e28
5e08
0a08
1a08
2238
3628
4608
5618
0218
1608
2638
3e28
4a38
5238
0218
1628
2a28
3618
4618
5a18
0638
1a18
2e18
3a38
4e18
5608
0e38
1e18
2608
3208
4638
5e28
0218
1e08
2628
3e08
4238
5638
0228
1628
2638
3a38
4208
5618
0238
1e18
2a18
3e28
4e08
5638
0618
1628
2208
3e38
4a18
5e38
0e18
1a18
2a08
3a18
4e38
5a38
0e08
1a18
2a18
3218
4e38
5218
0228
1a38
2228
3638
4218
5618
0228
1a28
2a08
3208
4e18
5238
0e38
1228
2228
3208
4218
5a08
0618
1e08
2618
3618
4228
5e18
0e38
1e28
2a38
3228
4238
5628
0e18
1228
2e18
3608
4a28
5a28
0628
1a38
2e38
3a28
4608
5e38
0228
1e28
2218
3208
4a38
5a28
0a18
1608
2e08
3618
4a18
5e38
0e18
1e08
2a18
3618
4608
5218
0218
1228
2a38
3a18
4638
5638
0618
1608
2a28
3618
4628
5218
0a18
1618
2208
3618
4a28
5a28
0218
1238
2a38
3a18
4e28
5a38
0238
1a38
2e38
3228
4618
5e28
0e28
1638
2218
3e18
4238
5628
0a28
1a28
2a28
3e18
4a38
5a28
0238
1218
2a28
3e18
4e08
5e08
0a28
1a38
2218
3228
4608
5638
0e18
1a28
2228
3238
4e08
5a28
0e18
1228
2e28
3218
4e18
5218
0208
1e18
2e38
3228
4a18
5618
0e28
1a18
2a28
3218
4e18
5608
0618
1218
2a18
3a28
4a28
5638
0238
1a38
2628
3638
4628
5e08
0e28
1e38
2e08
3208
4a18
5228
0e38
1628
2e18
3238
4638
5228
0618
1218
2a38
3a18
4e18
5628
0628
1e08
2a28
3a18
4608
5608
0208
1e28
2e08
3628
4a08
5218
0e38
1608
2e18
3608
4208
5628
0228
1e08
2a18
3e08
4a28
5638
0e18
1208
2608
3218
4628
5a18
0a18
1a38
2208
3228
4638
5208
0e08
1218
2638
3218
4638
5218
0a18
1a28
2a38
3628
4a28
5238
0638
1628
2a28
3228
4e38
5618
0e08
1e18
2a38
3238
4e08
5228
0a28
1628
2238
3218
4e18
5a38
0608
1a38
2608
3228
4228
5e08
0628
1a18
2218
3e38
4a28
5628
0218
1618
2e18
3e08
4e38
5238
0a38
1e18
2a08
3e38
4e18
5e38
0618
1628
2a28
3a28
4a38
5e28
0e38
1618
2e18
3208
4a18
5618
0e28
1618
2238
3218
4a38
5638
0208
1608
2a38
3e38
4a28
5608
0a08
1e18
2208
3608
4218
5e08
0238
1a18
2a28
3e18
4618
5a28
0a18
1608
2238
3a18
4238
5228
0618
1228
2a08
3628
4618
5e38
0228
1e38
2e08
3e38
4e38
5a38
0638
1a38
2a08
3e38
4628
5a18
0a38
1e08
2e18
3608
4618
5208
0238
1a18
2608
3618
4e18
5a38
0a08
1e18
2638
3638
4a18
5e08
0608
1228
2e18
3e28
4618
5e18
0e38
1e18
2208
3a08
4e08
5638
0238
1228
2e28
3238
4608
5618
0628
1a28
2a18
3a18
4a18
5238
0238
1e28
2238
3e28
4e18
5a38
0e38
1238
2238
3228
4a08
5e18
0238
1e28
2628
3228
4228
5e08
0238
1208
2a38
3608
4638
5228
0638
1638
2638
3228
4628
5e28
0e08
1a08
2208
3a18
4e28
5618
0208
1228
2a38
3618
4e18
5e08
0e18
1628
2a28
3628
4628
5628
0a08
1e18
2618
3228
4e38
5218
0238
1638
2e08
3638
4218
5208
0208
1618
2628
3208
4638
5618
0e08
1638
2618
3e08
4238
5618
0e08
1e28
2218
3628
4e38
5a28
0608
1e08
2638
3e18
4a28
5638
0a28
1218
2a38
3208
4628
5e28
0238
1a28
2218
3638
4238
5e18
0238
1e38
2e38
3608
4e38
5638
0638
1208
2628
3a28
4218
5e08
0608
1e18
2a28
3a18
4e08
5628
0e08
1a28
2238
3e18
4238
5228
0e38
1638
2a18
3a38
4228
5628
0238
1a18
2238
3a28
4a38
5a38
0a08
1228
2a18
3628
4628
5e18
0a38
1638
2a08
3228
4638
5228
0e28
1a38
2608
3e28
4218
5228
0608
1618
2208
3608
4a28
5628
0a28
1618
2238
3238
4a28
5608
0618
1618
2238
3638
4218
5628
0a38
1a28
2228
3a28
4a38
5218
0e28
1e18
2618
3218
4a38
5228
0638
1228
2208
3a38
4608
5a38
0a18
1a38
2e18
3e28
4208
5a38
0a18
1e18
2a38
3a08
4e18
5618
0e18
1218
2218
3228
4238
5218
0218
1208
2228
3218
4e28
5a28
0e08
1a28
2218
3238
4238
5628
0228
1e38
2a18
3228
4e18
5a08
0a18
1238
2a08
3e08
4e38
5638
0a18
1208
2208
3e08
4228
5e08
0218
1628
2618
3608
4618
5a08
0218
1e28
2608
3e18
4238
5a28
0e18
1e38
2608
3228
4a28
5a28
0e38
1618
2608
3628
4638
5628
0a38
1238
2e18
3618
4e08
5228
0e28
1628
2638
3a28
4a28
5228
0638
1a08
2e18
3608
4e28
5638
0a18
1a38
2e08
3e28
4208
5218
0638
1238
2218
3218
4a08
5218
0608
1228
2e38
3218
4618
5218
0238
1628
2238
3238
4238
5e38
0e38
1218
2228
3228
4a38
5628
0a38
1e28
2e38
3638
4e38
5a18
0e18
1618
2a38
3e08
4e08
5208
0208
1238
2218
3e08
4a08
5a18
0e38
1238
2a08
3228
4228
5e18
0228
1e28
2608
3a38
4a28
5a18
0628
1e38
2208
3e18
4e08
5208
0608
1208
2e08
3e28
4218
5e28
0638
1628
2638
3608
4a38
5e28
0218
1228
2228
3228
4618
5208
0628
1638
2a38
3238
4218
5e38
0628
1238
2e28
3a38
4638
5218
0a28
1638
2628
3228
4618
5608
0a28
1e28
2e38
3e28
4a08
5618
0a28
1218
2e08
3608
4a08
5e18
0208
1208
2208
3a18
4638
5a08
0e28
1a38
2a18
3608
4218
5a28
0628
1a08
2628
3e08
4e38
5e28
0a08
1228
2a08
3208
4238
5618
0e38
1608
2e08
3218
4638
5a18
0618
1208
2608
3e08
4218
5e38
0238
1a18
2608
3208
4618
5618
0a08
1e38
2a38
3608
4a28
5638
0a08
1238
2638
3a28
4238
5238
0218
1638
2a08
3e08
4a28
5628
0228
1618
2e08
3618
4208
5218
0208
1638
2238
3238
4238
5a18
0a18
1618
2208
3228
4e08
5e08
0e08
1e28
2a38
3238
4228
5238
0238
1e08
2238
3e08
4e28
5628
0638
1e08
2a38
3e28
4a38
5a38
0a38
1608
2608
3628
4e08
5218
0e18
1a18
2208
3608
4e08
5a28
0208
1a18
2218
3e28
4e08
5e38
0a28
1208
2e08
3208
4638
5a08
0628
1608
2e28
3238
4618
5e28
0608
1e18
2628
3e38
4638
5618
0a28
1238
2e38
3238
4a18
5a38
0618
1e28
2a08
3e18
4208
5e18
0608
1a38
2608
3218
4238
5a38
0238
1e38
2628
3e38
4608
5e38
0228
1a28
2618
3e08
4a38
5638
0a38
1a18
2218
3638
4e18
5a38
0e18
1618
2618
3608
4a18
5a28
0618
1228
2218
3e08
4a18
5208
0a28
1218
2e18
3208
4e08
5e28
0a08
1e08
2e18
3638
4228
5218
0a38
1a28
2a08
3a38
4e28
5a18
0e08
1208
2638
3a38
4a28
5228
0e28
1a28
2e28
3e18
4a38
5e18
0a38
1228
2628
3a28
4e28
5a08
0228
1a38
2228
3a38
4a38
5218
0618
1e08
2a18
3628
4238
5228
0a08
1228
2208
3238
4e08
5e18
0628
1638
2a18
3e18
4618
5238
0608
1218
2618
3a38
4238
5218
0a38
1e28
2608
3e18
4a38
5208
0238
1608
2e18
3228
4638
5638
0e28
1618
2e38
3208
4e38
5238
0218
1e28
2628
3e08
4e18
5a08
0208
1608
2228
3e18
4208
5208
0208
1608
2a08
3238
4e18
5208
0a28
1208
2e18
3a18
4e18
5208
0208
1a38
2218
3e18
4a08
5a18
0208
1a08
2a38
3218
4e08
5e28
0238
1e18
2208
3208
4608
5a08
0618
1218
2608
3618
4208
5e28
0628
1638
2618
3a18
4208
5228
0218
1218
2e38
3608
4628
5a08
0628
1e28
2238
3218
4628
5638
0608
1a38
2e38
3e38
4a08
5e08
0a38
1a28
2e28
3a18
4638
5608
0a08
1a28
2218
3a08
4e38
5228
0e38
1608
2208
3608
4a18
5238
0208
1e38
2a28
3228
4e38
5e38
0a08
1e28
2208
3e18
4608
5e08
0608
1638
2a18
3228
4a38
5228
0e38
1218
2a38
3a28
4e18
5618
0a38
1238
2a28
3e28
4e08
5e18
0238
1e38
2e28
3e28
4628
5638
0238
1218
2208
3e28
4638
5a08
0a18
1228
2a18
3e08
4e28
5228
0218
1e38
2228
3238
4e18
5e38
0608
1208
2a38
3a08
4e38
5628
0a08
1a28
2e08
3a08
4608
5a08
0208
1628
2e38
3638
4a18
5e38
0208
1628
2a18
3a28
4a08
5e28
0238
1a18
2608
3e08
4a18
5e18
0638
1a28
2a18
3638
4638
5a38
0608
1628
2e08
3618
4218
5628
0228
1a38
2e38
3e28
4e28
5e08
0618
1228
2228
3a38
4e38
5208
0e08
1628
2208
3a38
4e28
5228
0618
1e08
2e38
3e38
4228
5a38
0e38
1618
2e38
3e28
4a18
5e28
0e08
1618
2a08
3a28
4608
5e18
0a28
1a28
2e38
3628
4208
5618
0e18
1a08
2a08
3e28
4e08
5628
0608
1238
2218
3618
4e28
5608
0618
1608
2218
3e18
4218
5e08
0a28
1218
2228
3218
4e08
5a38
0e38
1608
2a28
3a18
4218
5618
0a38
1618
2638
3a18
4628
5e18
0a18
1a28
2218
3a08
4e38
5628
0618
1e08
2228
3e18
4638
5a28
0628
1218
2228
3618
4628
5e28
0218
1e08
2a08
3228
4208
5a38
0e28
1208
2208
3e38
4218
5628
0e18
1e18
2228
3e38
4e08
5a18
0a08
1618
2e08
3618
4e18
5e18
0228
1e38
2e18
3e38
4a28
5228
0a18
1238
2208
3e38
4628
5a08
0a38
1a18
2e28
3a08
4618
5638
0628
1a18
2e08
3628
4228
5218
0a28
1628
2e08
3a28
4e38
5a18
0228
1a18
2638
3e18
4e08
5208
0218
1e08
2228
3e08
4e28
5228
0e38
1628
2a18
3638
4e28
5608
0a28
1208
2638
3e08
4e38
5a08
0e18
1228
2a08
3228
4e08
5a18
0208
1228
2618
3e08
4608
5618
0228
1638
2208
3638
4608
5a38
0218
1a38
2e08
3a38
4a08
5e38
0628
1e38
2628
3228
4208
5218
0638
1628
2208
3a28
4e28
5218
0e38
1208
2e08
3628
4a18
5e18
0e28
1638
2e18
3a38
4e38
5228
0a08
1e28
2228
3628
4a08
5a08
0628
1e18
2208
3628
4208
5208
0628
1e38
2a08
3a08
4e38
5a38
0628
1638
2e18
3218
4e18
5a18
0238
1638
2608
3a18
4a38
5628
0218
1a08
2a18
3a38
4a18
5a08
0e18
1a18
2628
3208
4238
5a38
0a38
1e28
2e18
3218
4628
5e18
0618
1a08
2a18
3e18
4a18
5e18
0e08
1208
2e28
3208
4218
5a38
0228
1e38
2a18
3238
4a38
5628
0e18
1a38
2238
3608
4238
5608
0a18
1228
2a38
3a28
4608
5228
0e28
1238
2238
3a28
4228
5a28
0218
1238
2a38
3628
4228
5238
0a28
1238
2638
3228
4a28
5638
0a38
1218
2e38
3618
4228
5e18
0618
1628
2a38
3208
4208
5208
0a08
1208
2e08
3628
4618
5a28
0a08
1e38
2e38
3218
4208
5228
0618
1618
2a08
3a28
4a08
5628
0a28
1228
2608
3238
4a28
5628
0638
1228
2a38
3608
4e28
5208
0e38
1e38
2e18
3a28
4e18
5a28
0e28
1228
2608
3218
4208
5218
0628
1e38
2e18
3a28
4618
5e08
0628
1e08
2618
3238
4a08
5e28
0618
1e08
2618
3a28
4a38
5a18
0a38
1208
2238
3228
4a38
5e08
0228
1a28
2a38
3e18
4e38
5e38
0608
1e28
2638
3228
4228
5a08
0638
1e08
2218
3e08
4228
5e18
0a08
1608
2a18
3a18
4628
5a28
0238
1228
2228
3628
4618
5228
0208
1a28
2a18
3608
4228
5618
0e08
1a38
2e28
3208
4228
5a18
0a28
1638
2638
3238
4a28
5228
0e08
1238
2618
3638
4228
5618
0a28
1e38
2a38
3e28
4608
5a38
0238
1e08
2628
3618
4238
5a28
0218
1e08
2618
3238
4208
5618
0a08
1e28
2a38
3638
4a08
5608
0218
1218
2608
3608
4e28
5238
0e08
1e28
2238
3e08
4e08
5218
0238
1238
2628
3e38
4a08
5e18
0208
1a28
2608
3628
4a18
5228
0218
1a38
2208
3a18
4a18
5e38
0208
1a18
2208
3a08
4a28
5618
0a38
1228
2608
3228
4e28
5a38
0a18
1e08
2228
3a08
4a08
5e08
0218
1208
2608
3208
4e18
5238
0e18
1208
2208
3608
4238
5e08
0e18
1e18
2a38
3208
4238
5238
0608
1e28
2e18
3238
4218
5a18
0208
1228
2e18
3a18
4618
5218
0e38
1638
2e18
3208
4208
5228
0e18
1238
2e08
3e28
4228
5e08
0e18
1a28
2608
3a18
4a28
5228
0a38
1a38
2e38
3608
4a08
5a38
0e28
1e08
2e18
3638
4e08
5a28
0a18
1a38
2a18
3e18
4a08
5a38
0e28
1618
2a28
3218
4238
5628
0e18
1218
2218
3a18
4a08
5e28
0218
1238
2218
3e08
4e38
5208
0a38
1628
2228
3e38
4638
5e08
0628
1e28
2228
3e28
4a18
5e18
0218
1228
2e08
3e08
4608
5e28
0218
1a18
2238
3638
4a08
5238
0608
1a38
2628
3a18
4638
5a28
0618
1a08
2238
3e38
4618
5228
0a28
1a38
2208
3208
4e28
5218
0a08
1a28
2218
3628
4a08
5208
0a08
1618
2e28
3218
4638
5a28
0208
1a08
2228
3628
4238
5208
0618
1238
2e38
3e38
4e08
5e38
0a28
1e38
2e28
3e18
4e08
5e38
0218
1218
2e28
3218
4228
5a38
0a38
1e28
2a18
3218
4628
5a38
0228
1608
2208
3628
4208
5228
0e38
1e08
2228
3208
4a38
5208
0618
1e28
2208
3608
4618
5628
0a18
1a28
2a18
3e18
4e18
5e18
0e28
1628
2e18
3e18
4638
5218
0228
1638
2608
3628
4a38
5228
0618
1a28
2628
3e08
4a08
5638
0a38
1e08
2238
3e18
4608
5238
0238
1228
2238
3218
4e38
5a28
0a38
1a38
2238
3208
4218
5a28
0e28
1608
2a38
3208
4e08
5628
0638
1e08
2638
3228
4a18
5e28
0238
1e38
2a08
3e18
4618
5a28
0a38
1a08
2218
3238
4618
5e28
0208
1628
2e18
3618
4218
5e28
0a28
1a28
2a38
3a28
4a28
5e18
0218
1628
2618
3208
4a08
5e18
0228
1638
2208
3a38
4e08
5a38
0238
1a18
2a08
3a28
4208
5e08
0a28
1608
2218
3e18
4a18
5a28
0228
1a08
2a08
3638
4238
5638
0228
1228
2a28
3a18
4208
5608
0e38
1a28
2628
3e08
4a08
5e18
0218
1a28
2a08
3e38
4628
5a18
0208
1238
2208
3e08
4228
5e38
0e18
1a08
2228
3a08
4218
5e08
0e28
1638
2608
3e28
4a18
5e18
0638
1608
2238
3218
4638
5a08
0238
1228
2238
3a08
4228
5208
0218
1a38
2a28
3628
4a38
5a28
0208
1638
2608
3638
4238
5628
0e38
1208
2e38
3a18
4228
5218
0e08
1a08
2618
3228
4e18
5208
0a18
1628
2218
3e08
4608
5a08
0218
1a08
2208
3638
4628
5e38
0638
1e08
2638
3618
4a18
5a08
0618
1628
2e38
3e38
4238
5a38
0218
1e18
2608
3218
4238
5638
0a18
1e28
2218
3e28
4a08
5e28
0e28
1638
2a08
3e08
4e18
5618
0638
1608
2a08
3e08
4a38
5e18
0608
1628
2628
3e08
4638
5e18
0208
1e38
2238
3a38
4a38
5e18
0618
1238
2228
3a28
4e38
5238
0618
1e38
2a08
3a18
4208
5618
0e08
1218
2a08
3238
4a28
5e38
0628
1218
2e38
3e38
4608
5238
0228
1a28
2228
3a08
4e08
5628
0238
1218
2228
3e28
4228
5638
0a28
1e38
2238
3608
4e18
5e18
0208
1618
2a08
3e18
4e18
5208
0e08
1218
2238
3238
4e38
5238
0e28
1628
2a38
3628
4628
5a18
0a18
1228
2a38
3a08
4228
5a08
0e18
1e28
2a38
3e18
4a38
5628
0a08
1e28
2238
3238
4a08
5228
0618
1e38
2e08
3e08
4e28
5628
0e28
1208
2228
3e38
4228
5a38
0628
1218
2e18
3a28
4e28
5228
0e08
1218
2218
3218
4e28
5638
