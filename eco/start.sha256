9515103952a48f9ec07ab0d9c77fe10637a3a56bde465dea5a702be314c7f296  6_final.v
959760b073dd5256e6673be68e9026b89834b58d0b4e7c6b8c09695eb4a72d8d  6_final.def
df96a86db64510ed63d54d2664121ad454dc1733dfbbeba6e1ef1050d483ec67  scan_chains.txt
