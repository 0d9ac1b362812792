68e47a5dc5b1d8fe3cd8ea3683ab9361073b7d35155c7f2a89d70b1b8f005d62  build/eco/6_final.odb
