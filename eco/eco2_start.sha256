19555f356eae911d3cc3e0168d3df2f3e45ccb200d1dcd7d994a834521d3f353  release 1.6 build/flow/final.def (run 032, commit 7044a15)
