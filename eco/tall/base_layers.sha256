548225f3a723cead65174076eaf4bd42abe47e3b90f86cd09f025ed88125d45d  build/projector_tall/6_final.def
