# written by make release-hashes from the release run's routed layouts
413b8b2ffc89ef81b9919243b215838b85354b6e60126f397fc828462c78ec19  rtm_lane/final.def
a6043775342bdab088ff10a4f396eb260ccb7aa2f70a31e38240cf8407ee4344  rtm_lane/final.gds
86f09e3279f48de7a50b5626c6f355fb7a9d7ac410520ab0a216a9264b209171  amur_rtm/final.def
8968d3c6b469080005d4aa0972040b0f33b540df24df48dca90a2d9b08bd3747  amur_rtm/final.gds
